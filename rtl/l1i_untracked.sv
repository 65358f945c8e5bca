// Slots whose line has lost its carry table entry
//
// A resident line whose table entry is replaced can no longer be reached by a change of the carry into
// it, so we report its marks as not valid from then on. Each slot has a flag, set by the table update
// that replaces the entry naming the slot or the entry that keeps it as a source, by a store into an
// instruction that began in that line, or by a write of the line before with predecode disabled. The
// next line write that resolves the slot with a known carry clears it. The fetch path reads the flag
// with the mark row.

module l1i_untracked
  import l1i_pkg::*;
#(
  parameter int SETS = 6
)
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [SETS-1:0]             set_valid,
  input  logic [SETS-1:0][SLOT_W-1:0] set_slot,
  input  logic                   clear_valid,
  input  logic [SLOT_W-1:0]      clear_slot,

  input  logic [SLOT_W-1:0]      fetch_slot,
  output logic                   fetch_untracked
);

  localparam int SLOTS = 1 << SLOT_W;

  logic [SLOTS-1:0] untracked;
  logic [SLOTS-1:0] set_hot;
  logic [SLOTS-1:0] clear_hot;

  // One-hot set and clear. A set and a clear never name one slot in the same cycle.

  always_comb begin
    set_hot = '0;
    clear_hot = '0;
    for (int i = 0; i < SETS; i++) begin
      if (set_valid[i]) begin
        set_hot[set_slot[i]] = 1'b1;
      end
    end
    if (clear_valid) begin
      clear_hot[clear_slot] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      untracked <= '0;
    end else begin
      untracked <= (untracked & ~clear_hot) | set_hot;
    end
  end

  assign fetch_untracked = untracked[fetch_slot];

  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int i = 0; i < SETS; i++) begin
        assert (!(set_valid[i] && clear_valid && set_slot[i] == clear_slot));
      end
    end
  end

endmodule
