// Length decode pipeline of the slice. The byte lookups and opcode chains of
// the whole window are registered once, and the eight position decoders work
// from that register in the next cycle, so the results are combinational
// outputs one cycle after the inputs.

module l1i_slice_decode
  import l1i_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_mode,

  input  logic                       in_valid,
  input  logic [TAG_W-1:0]           in_tag,
  input  logic [7:0]                 in_pos,
  input  logic [15:0][7:0]           in_window,
  input  logic [1:0]                 in_mode,
  input  logic                       in_next_valid,
  input  dec_state_t [7:0]           in_state,

  output logic                       out_valid,
  output logic [TAG_W-1:0]           out_tag,
  output logic [7:0]                 out_pos,
  output logic [7:0]                 out_done,
  output logic [7:0][4:0]            out_len,
  output logic [7:0][1:0]            out_class,
  output logic [7:0]                 out_branch,
  output logic [7:0][4:0]            out_next,
  output logic [7:0][3:0]            out_used,
  output dec_state_t [7:0]           out_state
);

  localparam int ENTRIES = 8 + PREFIX_BYTES;

  dec_prefix_t [ENTRIES-1:0] prefix;
  dec_chain_t  [ENTRIES-1:0] chain_opcode;
  dec_chain_t  [7:0]         chain_escape;
  dec_modrm_t  [8:0]         modrm_info;
  logic        [7:0]         sib_base5;

  dec_prefix_t [ENTRIES-1:0] prefix_q;
  dec_chain_t  [ENTRIES-1:0] chain_opcode_q;
  dec_chain_t  [7:0]         chain_escape_q;
  dec_modrm_t  [8:0]         modrm_info_q;
  logic        [7:0]         sib_base5_q;
  dec_state_t  [7:0]         state_q;
  logic        [1:0]         mode_q;
  logic                      next_valid_q;
  logic        [TAG_W-1:0]   tag_q;
  logic        [7:0]         pos_q;
  logic                      valid_q;
  logic                      stage_clk;

  logic        [7:0]         done;

  // Byte lookups and opcode chains
  l1i_decode_window u_window (
    .window       (in_window),
    .mode64       (in_mode[1]),
    .prefix       (prefix),
    .chain_opcode (chain_opcode),
    .chain_escape (chain_escape),
    .modrm_info   (modrm_info),
    .sib_base5    (sib_base5)
  );

  // Pipeline register
  l1i_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_mode),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    prefix_q <= prefix;
    chain_opcode_q <= chain_opcode;
    chain_escape_q <= chain_escape;
    modrm_info_q <= modrm_info;
    sib_base5_q <= sib_base5;
    state_q <= in_state;
    mode_q <= in_mode;
    next_valid_q <= in_next_valid;
    tag_q <= in_tag;
    pos_q <= in_pos;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= in_valid;
    end
  end

  // Position decoders
  for (genvar j = 0; j < 8; j++) begin : g_position
    l1i_length_decoder #(
      .POSITION (j)
    ) u_decoder (
      .prefix       (prefix_q[j +: PREFIX_BYTES + 1]),
      .chain_opcode (chain_opcode_q[j +: PREFIX_BYTES + 1]),
      .chain_escape (chain_escape_q[j]),
      .modrm_here   (modrm_info_q[j]),
      .modrm_next   (modrm_info_q[j + 1]),
      .sib_base5    (sib_base5_q[j]),
      .state        (state_q[j]),
      .mode         (mode_q),
      .next_valid   (next_valid_q),
      .done         (done[j]),
      .length       (out_len[j]),
      .insn_class   (out_class[j]),
      .branch       (out_branch[j]),
      .next         (out_next[j]),
      .used         (out_used[j]),
      .stop_state   (out_state[j])
    );
  end

  assign out_valid = valid_q;
  assign out_tag = tag_q;
  assign out_pos = pos_q;
  assign out_done = done & pos_q;

endmodule
