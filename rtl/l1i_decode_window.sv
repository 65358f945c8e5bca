// First half of the slice's length decode. Every window byte is looked up once
// as a prefix, an opcode of each map, a ModRM and a SIB, and the opcode chain
// (escapes, opcode, ModRM, SIB) that would begin at each byte is assembled, so
// the eight position decoders only choose among chains in the second half.

module l1i_decode_window
  import l1i_pkg::*;
#(
  parameter int ENTRIES = 8 + PREFIX_BYTES
) (
  input  logic [15:0][7:0]           window,
  input  logic                       mode64,

  output dec_prefix_t [ENTRIES-1:0]  prefix,
  output dec_chain_t  [ENTRIES-1:0]  chain_opcode,
  output dec_chain_t  [7:0]          chain_escape,
  output dec_modrm_t  [8:0]          modrm_info,
  output logic        [7:0]          sib_base5
);

  localparam int LOOKUPS = ENTRIES + 4;

  // The last bytes are looked up only as ModRM and SIB, the rest of their
  // lookups is left unused
  /* verilator lint_off UNUSEDSIGNAL */
  dec_prefix_t [LOOKUPS-1:0] byte_prefix;
  logic        [LOOKUPS-1:0] escape;
  logic        [LOOKUPS-1:0] escape38;
  logic        [LOOKUPS-1:0] escape3a;
  logic        [LOOKUPS-1:0] map0_modrm;
  imm_t        [LOOKUPS-1:0] map0_imm;
  logic        [LOOKUPS-1:0] map0_branch;
  logic        [LOOKUPS-1:0] map0_grp5;
  logic        [LOOKUPS-1:0] map1_modrm;
  imm_t        [LOOKUPS-1:0] map1_imm;
  logic        [LOOKUPS-1:0] map1_branch;
  dec_modrm_t  [LOOKUPS-1:0] byte_modrm;
  logic        [LOOKUPS-1:0] base5;
  /* verilator lint_on UNUSEDSIGNAL */

  dec_modrm_t  [LOOKUPS-2:0] modrm_full;
  dec_chain_t  [ENTRIES-1:0] chain_map0;
  dec_chain_t  [ENTRIES:0]   chain_map1;
  dec_chain_t  [ENTRIES:0]   chain_map23;
  dec_chain_t  [ENTRIES:0]   chain_after_escape;

  // Byte lookups
  for (genvar k = 0; k < LOOKUPS; k++) begin : g_byte
    l1i_decode_byte u_byte (
      .value       (window[k]),
      .mode64      (mode64),
      .prefix      (byte_prefix[k]),
      .escape      (escape[k]),
      .escape38    (escape38[k]),
      .escape3a    (escape3a[k]),
      .map0_modrm  (map0_modrm[k]),
      .map0_imm    (map0_imm[k]),
      .map0_branch (map0_branch[k]),
      .map0_grp5   (map0_grp5[k]),
      .map1_modrm  (map1_modrm[k]),
      .map1_imm    (map1_imm[k]),
      .map1_branch (map1_branch[k]),
      .modrm_info  (byte_modrm[k]),
      .sib_base5   (base5[k])
    );
  end

  // ModRM with the SIB base
  for (genvar k = 0; k < LOOKUPS - 1; k++) begin : g_modrm
    always_comb begin
      modrm_full[k] = byte_modrm[k];
      modrm_full[k].sib_disp32 = byte_modrm[k].sib_disp32 && base5[k + 1];
    end
  end

  // Opcode at k in each map
  for (genvar k = 0; k <= ENTRIES; k++) begin : g_opcode
    always_comb begin
      chain_map1[k].bytes = 2'd1;
      chain_map1[k].map = 2'd1;
      chain_map1[k].modrm = map1_modrm[k];
      chain_map1[k].imm = map1_imm[k];
      chain_map1[k].grp5 = 1'b0;
      chain_map1[k].branch = map1_branch[k];
      chain_map1[k].modrm_info = map1_modrm[k] ? modrm_full[k + 1] : '0;

      chain_map23[k].bytes = 2'd1;
      chain_map23[k].map = escape3a[k] ? 2'd3 : 2'd2;
      chain_map23[k].modrm = 1'b1;
      chain_map23[k].imm = escape3a[k] ? IMM_8 : IMM_NONE;
      chain_map23[k].grp5 = 1'b0;
      chain_map23[k].branch = 1'b0;
      chain_map23[k].modrm_info = modrm_full[k + 2];
    end
  end

  for (genvar k = 0; k < ENTRIES; k++) begin : g_opcode0
    always_comb begin
      chain_map0[k].bytes = 2'd1;
      chain_map0[k].map = 2'd0;
      chain_map0[k].modrm = map0_modrm[k];
      chain_map0[k].imm = map0_imm[k];
      chain_map0[k].grp5 = map0_grp5[k];
      chain_map0[k].branch = map0_branch[k];
      chain_map0[k].modrm_info = map0_modrm[k] ? modrm_full[k + 1] : '0;
    end
  end

  // Chains after 0F. Note that chain_map23[k] describes the opcode at k + 1
  // with the map taken from the escape byte at k.
  for (genvar k = 0; k <= ENTRIES; k++) begin : g_escape
    always_comb begin
      if (escape38[k] || escape3a[k]) begin
        chain_after_escape[k] = chain_map23[k];
        chain_after_escape[k].bytes = 2'd2;
      end else begin
        chain_after_escape[k] = chain_map1[k];
      end
    end
  end

  // Chains from a prefix-or-opcode byte
  for (genvar k = 0; k < ENTRIES; k++) begin : g_chain
    always_comb begin
      if (escape[k]) begin
        chain_opcode[k] = chain_after_escape[k + 1];
        chain_opcode[k].bytes = chain_after_escape[k + 1].bytes + 2'd1;
      end else begin
        chain_opcode[k] = chain_map0[k];
      end
    end
  end

  assign prefix = byte_prefix[ENTRIES-1:0];
  assign chain_escape = chain_after_escape[7:0];
  assign modrm_info = modrm_full[8:0];
  assign sib_base5 = base5[7:0];

endmodule
