module ssm_gate_control #(
  parameter int SLICES = 4
) (
  input  logic              core_rst,
  input  logic [SLICES-1:0] slice_busy,
  input  logic [SLICES-1:0] slice_stale,
  input  logic              frame_strobe,

  input  logic              packet_busy,
  input  logic              strobe_pending,

  input  logic              fifo_write,
  input  logic              write_wake,

  input  logic              lane_rst,
  input  logic              lane_busy,
  input  logic              read_wake,

  input  logic              apb_rst,
  input  logic              apb_psel,

  output logic [SLICES-1:0] slice_enable,
  output logic              packet_enable,
  output logic              lane_write_enable,
  output logic              lane_enable,
  output logic              apb_enable
);

  // every gate is held open during its domain's reset, because the registers behind it reset synchronously

  // core_clk first level
  // every enable comes from a register. a slice's group register runs on the
  // ungated clock, and the group it takes keeps the slice busy for the next edge.
  // the registered frame strobe opens the edge at which a commit loads the
  // slices' geometry copies, and a stale copy keeps its slice open until it loads.
  assign slice_enable = slice_busy | slice_stale | {SLICES{core_rst || frame_strobe}};
  assign packet_enable = core_rst || packet_busy || strobe_pending;

  assign lane_write_enable = core_rst || fifo_write || write_wake;

  // lane_clk
  assign lane_enable = lane_rst || lane_busy || read_wake;

  // apb_clk
  assign apb_enable = apb_rst || apb_psel;

endmodule
