# Cut of the changed cones of revision 1.2 in release 1.2's netlist
#
# pin INSTANCE PIN NET     the input moves to NET (const0, const1: a tie cell)
# net NET = EXPRESSION     NET takes a new function; old{NET} is its old one
# reg REGISTER = EXPRESSION  the data of a new register, on a spare flop
# {NET} names a net of the layout, data{REGISTER} the net at a register's D,
# reg{REGISTER} a new register's output

# The hclk region takes index 9 (0x0024). In the data phase the decode reads
# index[4:2] == 0 through _00980_; index[4:3] == 0 (_00979_) admits 9.
pin _30714_ A2 _00979_

# At the pins, haddr[5] and haddr[2] together made an ERROR; index 9 is now
# served, and larger indices still fail on haddr[4] or haddr[3].
pin _57814_ A const0

# IRQ_SET: a write of one to index 9 sets the bit
net data:u_ahb.u_regs.irq_status[0]$_DFF_PN0_ = old{data:u_ahb.u_regs.irq_status[0]$_DFF_PN0_} | ({u_ahb.reg_write} & {u_ahb.reg_write_index[3]} & ~{u_ahb.reg_write_index[2]} & ~{u_ahb.reg_write_index[1]} & {u_ahb.reg_write_index[0]} & {u_ahb.wdata_q[0]})
net data:u_ahb.u_regs.irq_status[1]$_DFF_PN0_ = old{data:u_ahb.u_regs.irq_status[1]$_DFF_PN0_} | ({u_ahb.reg_write} & {u_ahb.reg_write_index[3]} & ~{u_ahb.reg_write_index[2]} & ~{u_ahb.reg_write_index[1]} & {u_ahb.reg_write_index[0]} & {u_ahb.wdata_q[1]})
net data:u_ahb.u_regs.irq_status[2]$_DFF_PN0_ = old{data:u_ahb.u_regs.irq_status[2]$_DFF_PN0_} | ({u_ahb.reg_write} & {u_ahb.reg_write_index[3]} & ~{u_ahb.reg_write_index[2]} & ~{u_ahb.reg_write_index[1]} & {u_ahb.reg_write_index[0]} & {u_ahb.wdata_q[2]})

# irq_mask holds ahb_irq low
net data:u_ahb.u_regs.irq$_DFF_PN0_ = old{data:u_ahb.u_regs.irq$_DFF_PN0_} & ~reg{u_ahb.u_regs.irq_mask}

# ID 0x4B43_0102: an hclk read of index 0 loads bit 1, not bit 0. _01461_
# is that read (the hclk register read _00990_ with index[5:2] low) and
# net8628 its complement, both already in the layout.
net data:u_ahb.hrdata[0]$_DFFE_PN0P_ = old{data:u_ahb.hrdata[0]$_DFFE_PN0P_} & ~{_01461_}

# A CTRL read (_29707_ low: the clk_smp answer to CTRL ends the wait;
# _01000_: a read) adds irq_mask as bit 1
net data:u_ahb.hrdata[1]$_DFFE_PN0P_ = old{data:u_ahb.hrdata[1]$_DFFE_PN0P_} | ~{net8628} | (~{_00990_} & ~{_29707_} & {_01000_} & reg{u_ahb.u_regs.irq_mask})

# irq_mask takes bit 1 of a CTRL write when it completes
reg u_ahb.u_regs.irq_mask = (~{_29707_} & ~{_01000_}) ? {u_ahb.wdata_q[1]} : reg{u_ahb.u_regs.irq_mask}
