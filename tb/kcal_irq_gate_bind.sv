// IRQ_STATUS checks at the register, on the flat netlist

// The check takes the falling edge of hclk. Without delays every leaf of the
// tree rises with the port, so the registers would change while the check
// samples them, and at the falling edge they are settled. Each input is a
// register of the domain, named in the netlist as in the RTL.
bind kcal kcal_irq_check u_irq_check (
  .clk              (!hclk),
  .rst_n            (ahb_hresetn),
  .write_enable     (\u_ahb.reg_write ),
  .write_index      ({\u_ahb.reg_write_index[3] , \u_ahb.reg_write_index[2] ,
                      \u_ahb.reg_write_index[1] , \u_ahb.reg_write_index[0] }),
  .write_data       ({\u_ahb.wdata_q[2] , \u_ahb.wdata_q[1] , \u_ahb.wdata_q[0] }),
  .smp_event_valid  (\u_smp_event_chan.dst_valid ),
  .smp_event_data   ({\u_smp_event_chan.dst_data[4] , \u_smp_event_chan.dst_data[3] ,
                      \u_smp_event_chan.dst_data[2] , \u_smp_event_chan.dst_data[1] ,
                      \u_smp_event_chan.dst_data[0] }),
  .core_event_valid (\u_core_event_chan.dst_valid ),
  .core_event_data  ({\u_core_event_chan.dst_data[4] , \u_core_event_chan.dst_data[3] ,
                      \u_core_event_chan.dst_data[2] , \u_core_event_chan.dst_data[1] ,
                      \u_core_event_chan.dst_data[0] }),
  .irq_status       ({\u_ahb.u_regs.irq_status[2] , \u_ahb.u_regs.irq_status[1] ,
                      \u_ahb.u_regs.irq_status[0] }),
  .count_overrun    ({\u_ahb.u_regs.count[79] , \u_ahb.u_regs.count[78] ,
                      \u_ahb.u_regs.count[77] , \u_ahb.u_regs.count[76] ,
                      \u_ahb.u_regs.count[75] , \u_ahb.u_regs.count[74] ,
                      \u_ahb.u_regs.count[73] , \u_ahb.u_regs.count[72] ,
                      \u_ahb.u_regs.count[71] , \u_ahb.u_regs.count[70] ,
                      \u_ahb.u_regs.count[69] , \u_ahb.u_regs.count[68] ,
                      \u_ahb.u_regs.count[67] , \u_ahb.u_regs.count[66] ,
                      \u_ahb.u_regs.count[65] , \u_ahb.u_regs.count[64] })
);
