set "::so::activity(adc_valid)" {4.5e+07 0.5}
set "::so::activity(clk_smp)" {1.8e+08 0.5}
set "::so::activity(clk_core)" {1.6e+08 0.5}
set "::so::activity(hclk)" {1.0e+08 0.5}
set "::so::activity(tck)" {0 0}
set "::so::activity(u_smp.u_adc_in.valid_q\$_DFF_P_.CLK)" {1.8e+08 0.5}
set "::so::activity(u_smp.u_adc_in.valid_q\$_DFF_P_.D)" {4.5e+07 0.5}
set "::so::activity(u_smp.u_adc_in.valid_q\$_DFF_P_.Q)" {4.5e+07 0.5}
