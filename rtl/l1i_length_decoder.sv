// Second half of the length decode for one position of the slice window.
// We take the prefix run from the start byte (at most PREFIX_BYTES of them),
// pick the opcode chain that follows it, or the chain for the phase of the
// start state in a later pass, and add displacement and immediate sizes. A
// position that meets one prefix too many, or whose deciding bytes run past the
// window, returns the next byte, the bytes used and the decoder state there.

module l1i_length_decoder
  import l1i_pkg::*;
#(
  parameter int POSITION = 0
) (
  input  dec_prefix_t [PREFIX_BYTES:0] prefix,
  input  dec_chain_t  [PREFIX_BYTES:0] chain_opcode,
  input  dec_chain_t                   chain_escape,
  input  dec_modrm_t                   modrm_here,
  input  dec_modrm_t                   modrm_next,
  input  logic                         sib_base5,
  input  dec_state_t                   state,
  input  logic [1:0]                   mode,
  input  logic                         next_valid,

  output logic                         done,
  output logic [4:0]                   length,
  output logic [1:0]                   insn_class,
  output logic                         branch,
  output logic [4:0]                   next,
  output logic [3:0]                   used,
  output dec_state_t                   stop_state
);

  localparam int P = PREFIX_BYTES;
  localparam int CHAIN_W = $bits(dec_chain_t);
  localparam int AVAIL_OWN = 8 - POSITION;
  localparam int OWN_PREFIXES = (AVAIL_OWN < PREFIX_BYTES) ? AVAIL_OWN : PREFIX_BYTES;

  logic             phase_opcode;
  logic             phase_escape;
  logic             phase_escape3;
  logic             phase_modrm;
  logic             phase_sib;

  logic [P:0]       run;
  logic [P:0]       at;
  logic [P-1:0]     consumed;
  logic [2:0]       prefix_count;
  logic             prefix_stop;

  logic             opsize;
  logic             adsize;
  logic             rex_w;
  logic [P:1]       opsize_upto;
  logic [P:1]       adsize_upto;
  logic [P:1]       rex_w_upto;

  logic             operand16;
  logic             operand64;
  logic             address16;
  logic             address64;

  dec_chain_t       chain_phase2;
  dec_chain_t       chain_phase3;
  logic [CHAIN_W-1:0] chain_bits;
  dec_chain_t       chain;

  imm_t             imm_kind;
  logic             group3;
  logic [1:0]       map;
  logic [3:0]       deciding;
  logic [2:0]       disp_size;
  logic [2:0]       immz_size;
  logic [3:0]       imm_size;
  logic             branch_resolved;

  logic             window_stop;
  logic [3:0]       stop_at;
  logic [3:0]       chain_offset;
  logic             stop_in_prefixes;
  logic [2:0]       entry_phase;
  logic [2:0]       stop_phase;

  // Start phase
  assign phase_opcode = (state.phase == PH_OPCODE);
  assign phase_escape = (state.phase == PH_ESC);
  assign phase_escape3 = (state.phase == PH_ESC3);
  assign phase_modrm = (state.phase == PH_MODRM);
  assign phase_sib = (state.phase == PH_SIB);

  // Prefix run
  assign run[0] = phase_opcode;

  for (genvar d = 0; d < P; d++) begin : g_run
    assign run[d + 1] = run[d] && prefix[d].prefix;
    assign at[d] = run[d] && !prefix[d].prefix;
    assign consumed[d] = run[d + 1];
  end

  assign at[P] = run[P];

  always_comb begin
    prefix_count = '0;
    for (int d = 1; d <= P; d++) begin
      prefix_count = prefix_count | (at[d] ? 3'(d) : 3'd0);
    end
  end

  // Operand and address size prefixes, in total and up to each offset
  assign opsize_upto[1] = state.opsize || (consumed[0] && prefix[0].opsize);
  assign adsize_upto[1] = state.adsize || (consumed[0] && prefix[0].adsize);

  for (genvar c = 2; c <= P; c++) begin : g_upto
    assign opsize_upto[c] = opsize_upto[c - 1] || (consumed[c - 1] && prefix[c - 1].opsize);
    assign adsize_upto[c] = adsize_upto[c - 1] || (consumed[c - 1] && prefix[c - 1].adsize);
  end

  // REX.W of the last prefix, cleared by a legacy prefix
  always_comb begin
    rex_w = state.rex_w && !consumed[0];
    for (int d = 0; d < P; d++) begin
      rex_w = rex_w || (at[d + 1] && prefix[d].rex_w);
    end
  end

  for (genvar c = 1; c <= P; c++) begin : g_rex_upto
    assign rex_w_upto[c] = consumed[c - 1] ? prefix[c - 1].rex_w : rex_w;
  end

  assign opsize = opsize_upto[P];
  assign adsize = adsize_upto[P];

  // Effective sizes
  assign operand64 = mode[1] && rex_w;
  assign operand16 = mode[1] ? (!rex_w && opsize) : ((mode == MODE_16) ^ opsize);
  assign address64 = mode[1] && !adsize;
  assign address16 = !mode[1] && ((mode == MODE_16) ^ adsize);

  // Chains for a later pass
  always_comb begin
    chain_phase2.bytes = 2'd1;
    chain_phase2.map = state.map;
    chain_phase2.modrm = 1'b1;
    chain_phase2.imm = (state.map == 2'd3) ? IMM_8 : IMM_NONE;
    chain_phase2.grp5 = 1'b0;
    chain_phase2.branch = 1'b0;
    chain_phase2.modrm_info = modrm_next;

    chain_phase3.bytes = 2'd0;
    chain_phase3.map = state.map;
    chain_phase3.modrm = 1'b1;
    chain_phase3.imm = state.imm;
    chain_phase3.grp5 = state.grp5;
    chain_phase3.branch = state.branch;
    chain_phase3.modrm_info = modrm_here;
  end

  // Chain select
  always_comb begin
    chain_bits = '0;
    for (int d = 0; d <= P; d++) begin
      chain_bits = chain_bits | (chain_opcode[d] & {CHAIN_W{at[d]}});
    end
    chain_bits = chain_bits | (chain_escape & {CHAIN_W{phase_escape}});
    chain_bits = chain_bits | (chain_phase2 & {CHAIN_W{phase_escape3}});
    chain_bits = chain_bits | (chain_phase3 & {CHAIN_W{phase_modrm}});
  end

  assign chain = dec_chain_t'(chain_bits);

  // Deciding bytes, displacement, immediate kind
  always_comb begin
    if (phase_sib) begin
      map = state.map;
      imm_kind = state.imm;
      group3 = state.imm_grp3_on;
      branch_resolved = state.branch;
      deciding = 4'd1;
      disp_size = (state.sib_base_chk && sib_base5) ? 3'd4 : state.disp;
    end else begin
      map = chain.map;
      imm_kind = chain.imm;
      group3 = chain.modrm_info.reg_group3;
      branch_resolved = chain.grp5 ? chain.modrm_info.reg_branch : chain.branch;
      deciding = 4'(prefix_count) + 4'(chain.bytes) + 4'(chain.modrm) + 4'(chain.modrm_info.sib && !address16);
      if (chain.modrm_info.disp8) begin
        disp_size = 3'd1;
      end else if (address16) begin
        disp_size = chain.modrm_info.disp16 ? 3'd2 : 3'd0;
      end else begin
        disp_size = (chain.modrm_info.disp32 || chain.modrm_info.sib_disp32) ? 3'd4 : 3'd0;
      end
    end
  end

  // Immediate size
  assign immz_size = operand16 ? 3'd2 : 3'd4;

  always_comb begin
    case (imm_kind)
      IMM_8:      imm_size = 4'd1;
      IMM_16:     imm_size = 4'd2;
      IMM_Z:      imm_size = 4'(immz_size);
      IMM_V:      imm_size = operand64 ? 4'd8 : 4'(immz_size);
      IMM_16_8:   imm_size = 4'd3;
      IMM_MOFFS:  imm_size = address16 ? 4'd2 : (address64 ? 4'd8 : 4'd4);
      IMM_FAR:    imm_size = 4'(immz_size) + 4'd2;
      IMM_REL:    imm_size = mode[1] ? 4'd4 : 4'(immz_size);
      IMM_GRP3_8: imm_size = group3 ? 4'd1 : 4'd0;
      IMM_GRP3_Z: imm_size = group3 ? 4'(immz_size) : 4'd0;
      default:    imm_size = 4'd0;
    endcase
  end

  // Finished result
  assign length = 5'(deciding) + 5'(disp_size) + 5'(imm_size);
  assign insn_class = {map[1], !map[1] && map[0]};
  assign branch = branch_resolved;

  // Stops. A pass decides at most PREFIX_BYTES + 5 bytes from its start, so
  // only a window without the next slice's bytes can run out.
  assign prefix_stop = run[P] && prefix[P].prefix && (next_valid || (P < AVAIL_OWN));
  assign window_stop = !next_valid && (deciding > 4'(AVAIL_OWN));
  assign done = !(prefix_stop || window_stop);
  assign stop_at = prefix_stop ? 4'(P) : 4'(AVAIL_OWN);
  assign next = 5'(POSITION) + 5'(stop_at);
  assign used = stop_at;

  // Phase at the stop byte
  assign chain_offset = stop_at - 4'(prefix_count);
  assign stop_in_prefixes = phase_opcode && (stop_at <= 4'(prefix_count));

  always_comb begin
    entry_phase = 3'(PH_OPCODE);
    if (phase_escape) begin
      entry_phase = 3'(PH_ESC);
    end
    if (phase_escape3) begin
      entry_phase = 3'(PH_ESC3);
    end
    if (phase_modrm) begin
      entry_phase = 3'(PH_MODRM);
    end

    if (stop_in_prefixes) begin
      stop_phase = 3'(PH_OPCODE);
    end else if (chain_offset < 4'(chain.bytes)) begin
      stop_phase = entry_phase + chain_offset[2:0];
    end else if (chain_offset == 4'(chain.bytes)) begin
      stop_phase = 3'(PH_MODRM);
    end else begin
      stop_phase = 3'(PH_SIB);
    end
  end

  // State at the stop byte. Fields that the phase does not use are zero.
  always_comb begin
    stop_state = '0;
    stop_state.phase = phase_t'(stop_phase);
    stop_state.opsize = opsize;
    stop_state.adsize = adsize;
    stop_state.rex_w = rex_w;

    // A window stop inside the prefix run sees only the prefixes before it
    if (!prefix_stop && !next_valid) begin
      stop_state.opsize = opsize_upto[OWN_PREFIXES];
      stop_state.adsize = adsize_upto[OWN_PREFIXES];
      stop_state.rex_w = rex_w_upto[OWN_PREFIXES];
    end

    if (stop_phase == 3'(PH_ESC)) begin
      stop_state.map = 2'd1;
    end
    if (stop_phase >= 3'(PH_ESC3)) begin
      stop_state.map = chain.map;
    end
    if (stop_phase >= 3'(PH_MODRM)) begin
      stop_state.imm = chain.imm;
      stop_state.grp5 = chain.grp5;
      stop_state.branch = chain.branch;
    end
    if (stop_phase == 3'(PH_SIB)) begin
      stop_state.branch = branch_resolved;
      stop_state.disp = chain.modrm_info.disp8 ? 3'd1 : (chain.modrm_info.disp32 ? 3'd4 : 3'd0);
      stop_state.sib_base_chk = chain.modrm_info.mod_mem0;
      stop_state.imm_grp3_on = chain.modrm_info.reg_group3 && ((chain.imm == IMM_GRP3_8) || (chain.imm == IMM_GRP3_Z));
    end
  end

endmodule
