// Songhua-KCAL shared widths and constants

package kcal_pkg;

  // sweep result bundle: seven 48-bit conversion results and the sweep facts
  localparam int CONV_WIDTH   = 48;
  localparam int RESULT_WIDTH = 7 * CONV_WIDTH + 1 + 1 + 8 + 16;

  // register access: {write, word address [15:2], write data}
  localparam int REG_REQ_WIDTH = 1 + 14 + 32;
  // register response: {error, read data}
  localparam int REG_ACK_WIDTH = 1 + 32;

  // event mask bits
  localparam int EVENT_ACCEPT  = 0;
  localparam int EVENT_GATE    = 1;
  localparam int EVENT_RESID   = 2;
  localparam int EVENT_ABORT   = 3;
  localparam int EVENT_OVERRUN = 4;
  localparam int EVENT_WIDTH   = 5;

  // sweep end message: {cancel, sweep}
  localparam int SWEEP_END_WIDTH = 1 + 8;

  // swap decision after the synchronized sweep-end event, in clk_core cycles
  localparam int SWAP_DELAY = 1160;

endpackage
