// Cut of eco/rev1.2/cut.txt on the spare cell types, by hand. Ports follow
// the patch module that scripts/eco_spare.py writes from the cut: i0, i7 and
// i9 the old data of IRQ_STATUS bits 0 to 2, i1 reg_write, i2 to i5
// reg_write_index[3:0], i6, i8 and i10 wdata_q[2:0], i11 the old data of
// irq, i12 irq_mask, i13 and i15 the old data of hrdata[0] and [1], i14 the
// index 0 read, i16 its complement, i17 the hclk register read, i18 the
// CTRL answer (low), i19 a read.
module eco_patch (i0, i1, i2, i3, i4, i5, i6, i7, i8, i9, i10, i11, i12, i13, i14, i15, i16, i17, i18, i19,
                  o2, o3, o4, o5, o6, o7, o8);
  input i0, i1, i2, i3, i4, i5, i6, i7, i8, i9, i10, i11, i12, i13, i14, i15, i16, i17, i18, i19;
  output o2, o3, o4, o5, o6, o7, o8;
  wire index_low, write_high, index_nine, set_write, status2_low;
  wire irq_low, read_low, ctrl_or_read, ctrl_data_low, ctrl_term, held, mask_write;

  // a write of IRQ_SET
  sky130_fd_sc_hd__nor2_2 u_index_low (.A(i3), .B(i4), .Y(index_low));
  sky130_fd_sc_hd__and2_2 u_write_high (.A(i1), .B(i2), .X(write_high));
  sky130_fd_sc_hd__and2_2 u_index_nine (.A(index_low), .B(i5), .X(index_nine));
  sky130_fd_sc_hd__and2_2 u_set_write (.A(write_high), .B(index_nine), .X(set_write));

  // IRQ_STATUS bits. The third groups' a22o lie far from bit 2's old data,
  // whose driver is weak, so bit 2 takes the a21oi and an inverter beside it
  sky130_fd_sc_hd__a22o_2 u_status0 (.A1(set_write), .A2(i6), .B1(i0), .B2(1'b1), .X(o2));
  sky130_fd_sc_hd__a22o_2 u_status1 (.A1(set_write), .A2(i8), .B1(i7), .B2(1'b1), .X(o3));
  sky130_fd_sc_hd__a21oi_2 u_status2_low (.A1(set_write), .A2(i10), .B1(i9), .Y(status2_low));
  sky130_fd_sc_hd__inv_2 u_status2 (.A(status2_low), .Y(o4));

  // ahb_irq held by irq_mask
  sky130_fd_sc_hd__inv_2 u_irq_low (.A(i11), .Y(irq_low));
  sky130_fd_sc_hd__nor2_2 u_irq (.A(irq_low), .B(i12), .Y(o5));

  // ID bit 0
  sky130_fd_sc_hd__inv_2 u_read_low (.A(i13), .Y(read_low));
  sky130_fd_sc_hd__nor2_2 u_read0 (.A(read_low), .B(i14), .Y(o6));

  // ID bit 1 and irq_mask in a CTRL read
  sky130_fd_sc_hd__nand2_2 u_ctrl_data_low (.A(i19), .B(i12), .Y(ctrl_data_low));
  sky130_fd_sc_hd__or2_2 u_ctrl_or_read (.A(i17), .B(i18), .X(ctrl_or_read));
  sky130_fd_sc_hd__nor2_2 u_ctrl_term (.A(ctrl_or_read), .B(ctrl_data_low), .Y(ctrl_term));
  sky130_fd_sc_hd__nor2_2 u_held (.A(ctrl_term), .B(i15), .Y(held));
  sky130_fd_sc_hd__nand2_2 u_read1 (.A(held), .B(i16), .Y(o7));

  // irq_mask takes bit 1 of a CTRL write
  sky130_fd_sc_hd__nor2_2 u_mask_write (.A(i18), .B(i19), .Y(mask_write));
  sky130_fd_sc_hd__mux2_2 u_mask (.A0(i12), .A1(i8), .S(mask_write), .X(o8));
endmodule
