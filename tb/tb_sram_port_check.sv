// ---------------------------------------------------------------------------
// tb_sram_port_check.sv  One access per SRAM clock edge
// ---------------------------------------------------------------------------

module tb_sram_port_check (
  input wire clock,
  input wire memory_enable,
  input wire write_enable,
  input wire read_enable
);

  // Edges are judged once the macro has been idle on one edge, because until the reset has acted its pin registers
  // hold the simulator's start values (a reset that is low from time zero makes no edge).
  logic idle_seen = 1'b0;

  always @(posedge clock)
    if (!memory_enable)
      idle_seen <= 1'b1;

  // The macro model turns a read and a write on one edge into a write-through, so no data check would see it.
  single_access : assert property (@(posedge clock) !(idle_seen && memory_enable && write_enable && read_enable))
    else $error("BENCH FAIL: %m asked for a read and a write on one edge at %0.3f ns", $realtime);

endmodule
