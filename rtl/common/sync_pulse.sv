// Pulse crossing through a toggle; pulses must be spaced by at least three
// destination cycles plus one source cycle.
//
// The two sides may be reset apart. For three destination cycles after its
// reset the destination takes the source's toggle as it stands and gives no
// pulse, so a reset of the destination alone never turns a toggle left set
// by earlier events into a new one. A toggle that the destination samples
// at the first edge after that reset is taken as the start and is not passed
// on. A reset of the source clears its toggle, so it must reset the
// destination too, as it does here (board_ctrl: osc_rst also resets the core).
module sync_pulse (
  input  logic src_clk,
  input  logic src_rst,
  input  logic src_pulse,
  input  logic dst_clk,
  input  logic dst_rst,
  output logic dst_pulse
);
  logic       src_toggle;
  logic       dst_toggle;
  logic       dst_toggle_last;
  logic [2:0] dst_settled;

  always_ff @(posedge src_clk or posedge src_rst) begin
    if (src_rst)        src_toggle <= 1'b0;
    else if (src_pulse) src_toggle <= ~src_toggle;
  end

  sync_bit toggle_sync (.clk(dst_clk), .rst(dst_rst), .d(src_toggle), .q(dst_toggle));

  // dst_toggle carries the source's value from the second edge after the
  // reset, and dst_toggle_last from the third.
  always_ff @(posedge dst_clk or posedge dst_rst) begin
    if (dst_rst) begin
      dst_toggle_last <= 1'b0;
      dst_settled     <= '0;
    end else begin
      dst_toggle_last <= dst_toggle;
      dst_settled     <= {dst_settled[1:0], 1'b1};
    end
  end

  assign dst_pulse = dst_settled[2] && (dst_toggle ^ dst_toggle_last);
endmodule
