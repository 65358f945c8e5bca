// Table lookups for one window byte

module l1i_decode_byte
  import l1i_pkg::*;
(
  input  logic [7:0]  value,
  input  logic        mode64,

  output dec_prefix_t prefix,

  output logic        escape,
  output logic        escape38,
  output logic        escape3a,

  output logic        map0_modrm,
  output imm_t        map0_imm,
  output logic        map0_branch,
  output logic        map0_grp5,

  output logic        map1_modrm,
  output imm_t        map1_imm,
  output logic        map1_branch,

  // as a ModRM (sib_disp32 still needs the base of the next byte)
  output dec_modrm_t  modrm_info,

  // as a SIB
  output logic        sib_base5
);

  logic [1:0] mod_field;
  logic [1:0] reg_upper;
  logic [2:0] rm_field;
  logic       legacy;
  logic       rex;

  // Prefixes
  always_comb begin
    casez (value)
      8'b001??110,
      8'b011001??,
      8'hf0,
      8'hf2,
      8'hf3:   legacy = 1'b1;
      default: legacy = 1'b0;
    endcase
  end

  assign rex = mode64 && (value[7:4] == 4'h4);

  assign prefix.prefix = legacy || rex;
  assign prefix.opsize = (value == 8'h66);
  assign prefix.adsize = (value == 8'h67);
  assign prefix.rex_w = rex && value[3];

  // Escapes
  assign escape = (value == 8'h0f);
  assign escape38 = (value == 8'h38);
  assign escape3a = (value == 8'h3a);

  // One-byte map
  always_comb begin
    casez (value)
      8'b00???0??,
      8'b0110001?,
      8'b011010?1,
      8'b1000????,
      8'b1100000?,
      8'b110001??,
      8'b110100??,
      8'b11011???,
      8'b1111011?,
      8'b1111111?: map0_modrm = 1'b1;
      default:     map0_modrm = 1'b0;
    endcase
  end

  always_comb begin
    casez (value)
      8'b00???100,
      8'h6a,
      8'h6b,
      8'b0111????,
      8'h80,
      8'b1000001?,
      8'ha8,
      8'b10110???,
      8'b1100000?,
      8'hc6,
      8'hcd,
      8'b1101010?,
      8'b11100???,
      8'heb:       map0_imm = IMM_8;
      8'b00???101,
      8'h68,
      8'h69,
      8'h81,
      8'ha9,
      8'hc7:       map0_imm = IMM_Z;
      8'hf6:       map0_imm = IMM_GRP3_8;
      8'hf7:       map0_imm = IMM_GRP3_Z;
      8'b1110100?: map0_imm = IMM_REL;
      8'b10111???: map0_imm = IMM_V;
      8'hc2,
      8'hca:       map0_imm = IMM_16;
      8'hc8:       map0_imm = IMM_16_8;
      8'b101000??: map0_imm = IMM_MOFFS;
      8'h9a,
      8'hea:       map0_imm = IMM_FAR;
      default:     map0_imm = IMM_NONE;
    endcase
  end

  always_comb begin
    casez (value)
      8'b0111????,
      8'h9a,
      8'b1100001?,
      8'b1100101?,
      8'b110011??,
      8'b111000??,
      8'b111010??: map0_branch = 1'b1;
      default:     map0_branch = 1'b0;
    endcase
  end

  assign map0_grp5 = (value == 8'hff);

  // Two-byte map
  always_comb begin
    casez (value)
      8'b000001??,
      8'b000010??,
      8'h0c,
      8'h0e,
      8'b00110???,
      8'h39,
      8'h3b,
      8'b001111??,
      8'h77,
      8'b1000????,
      8'ha0,
      8'ha1,
      8'ha2,
      8'ha8,
      8'ha9,
      8'haa,
      8'b11001???: map1_modrm = 1'b0;
      default:     map1_modrm = 1'b1;
    endcase
  end

  always_comb begin
    casez (value)
      8'b011100??,
      8'ha4,
      8'hac,
      8'hba,
      8'hc2,
      8'hc4,
      8'hc5,
      8'hc6:       map1_imm = IMM_8;
      8'b1000????: map1_imm = IMM_REL;
      default:     map1_imm = IMM_NONE;
    endcase
  end

  always_comb begin
    casez (value)
      8'h05,
      8'h07,
      8'h34,
      8'h35,
      8'b1000????: map1_branch = 1'b1;
      default:     map1_branch = 1'b0;
    endcase
  end

  // ModRM fields
  assign mod_field = value[7:6];
  assign reg_upper = value[5:4];
  assign rm_field = value[2:0];

  assign modrm_info.sib = (mod_field != 2'd3) && (rm_field == 3'd4);
  assign modrm_info.disp8 = (mod_field == 2'd1);
  assign modrm_info.disp32 = (mod_field == 2'd2) || ((mod_field == 2'd0) && (rm_field == 3'd5));
  assign modrm_info.sib_disp32 = (mod_field == 2'd0) && (rm_field == 3'd4);
  assign modrm_info.mod_mem0 = (mod_field == 2'd0);
  assign modrm_info.disp16 = (mod_field == 2'd2) || ((mod_field == 2'd0) && (rm_field == 3'd6));
  assign modrm_info.reg_branch = reg_upper[1] ^ reg_upper[0];
  assign modrm_info.reg_group3 = (reg_upper == 2'd0);

  assign sib_base5 = (rm_field == 3'd5);

endmodule
