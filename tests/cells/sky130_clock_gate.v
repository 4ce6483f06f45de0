// Clock gate cell models, in the drive strengths the clock tree may choose

// Liberty gives this cell no function, so it is written here: the enable
// passes a latch that is open while CLK is low.
module sky130_fd_sc_hd__sdlclkp_1 (CLK, GATE, SCE, GCLK);
  input  CLK;
  input  GATE;
  input  SCE;
  output GCLK;
  reg    enable_latched;

  always @(CLK or GATE or SCE) begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;
endmodule

module sky130_fd_sc_hd__sdlclkp_2 (CLK, GATE, SCE, GCLK);
  input  CLK;
  input  GATE;
  input  SCE;
  output GCLK;
  reg    enable_latched;

  always @(CLK or GATE or SCE) begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;
endmodule

module sky130_fd_sc_hd__sdlclkp_4 (CLK, GATE, SCE, GCLK);
  input  CLK;
  input  GATE;
  input  SCE;
  output GCLK;
  reg    enable_latched;

  always @(CLK or GATE or SCE) begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;
endmodule
