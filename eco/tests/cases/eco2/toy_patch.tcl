# Functionally neutral patch for the metal-only layout stage

# A buffer on u_ahb.wdata_q[27] ahead of one of its loads, an inverter pair
# on u_ahb.wdata_q[29] ahead of one of its loads, and the repair inverter
# rebuffer1093 replaced by a nand2 with one input tied high. All spares come
# from group spare_a_ahb_1, among the AHB registers.
set ECO_NEW_NETS {eco_toy_buffered eco_toy_inverted eco_toy_restored}

set ECO_CONNECT {
  {spare_a_ahb_1_buf_1 A {u_ahb.wdata_q[27]}}
  {spare_a_ahb_1_buf_1 X eco_toy_buffered}
  {_31464_ A2 eco_toy_buffered}

  {spare_a_ahb_1_inv_1 A {u_ahb.wdata_q[29]}}
  {spare_a_ahb_1_inv_1 Y eco_toy_inverted}
  {spare_a_ahb_1_inv_2 A eco_toy_inverted}
  {spare_a_ahb_1_inv_2 Y eco_toy_restored}
  {_31466_ A2 eco_toy_restored}

  {spare_a_ahb_1_nand2_1 A {u_ahb.wdata_q[27]}}
  {spare_a_ahb_1_nand2_1 B spare_a_ahb_1_high}
  {spare_a_ahb_1_nand2_1 Y net1093}
  {rebuffer1093 A spare_a_ahb_1_low}
}

set ECO_DISCONNECT {
  {rebuffer1093 Y}
}

set ECO_SPARES {spare_a_ahb_1_buf_1 spare_a_ahb_1_inv_1 spare_a_ahb_1_inv_2 spare_a_ahb_1_nand2_1}
