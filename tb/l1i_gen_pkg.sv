// Instruction streams for the testbench

package l1i_gen_pkg;

  typedef bit [7:0] bytes_t [$];

  function automatic int pick(int n);
    return int'($urandom_range(n - 1, 0));
  endfunction

  function automatic bit [7:0] rand_byte();
    return 8'($urandom);
  endfunction

  function automatic void push_imm(ref bytes_t b, input int n);
    for (int i = 0; i < n; i++) b.push_back(rand_byte());
  endfunction

  function automatic bit [7:0] modrm(int mode_field, int reg_field, int rm);
    return 8'((mode_field << 6) | ((reg_field & 7) << 3) | (rm & 7));
  endfunction

  // REX byte for 64-bit code, or nothing
  function automatic void push_rex(ref bytes_t b, input bit [1:0] mode, input bit w);
    if (mode < 2'd2) return;
    if (w || pick(3) == 0) b.push_back(8'h40 | (w ? 8'h08 : 8'h00) | 8'(pick(8)));
  endfunction

  // One instruction of typical compiled code
  function automatic bytes_t instruction(bit [1:0] mode);
    bytes_t b;
    bit w = mode >= 2'd2 && pick(2) == 0;
    int reg_field = pick(8);
    int rm = pick(8);
    int nop_prefixes;
    case (pick(24))
      0: b.push_back(8'h90);
      1: b.push_back(8'hC3);
      2: begin
        push_rex(b, mode, 1'b0);
        b.push_back(8'h50 + 8'(pick(16)));
      end
      3: begin
        push_rex(b, mode, w);
        b.push_back(8'h89);
        b.push_back(modrm(3, reg_field, rm));
      end
      4: begin
        push_rex(b, mode, w);
        b.push_back(8'h8B);
        b.push_back(modrm(1, reg_field, rm == 4 ? 5 : rm));
        push_imm(b, 1);
      end
      5: begin
        push_rex(b, mode, w);
        b.push_back(8'h8B);
        b.push_back(modrm(1, reg_field, 4));
        b.push_back(rand_byte());
        push_imm(b, 1);
      end
      6: begin
        push_rex(b, mode, w);
        b.push_back(8'h8B);
        b.push_back(modrm(0, reg_field, 5));
        push_imm(b, 4);
      end
      7: begin
        push_rex(b, mode, w);
        b.push_back(8'h83);
        b.push_back(modrm(3, pick(8), rm));
        push_imm(b, 1);
      end
      8: begin
        push_rex(b, mode, w);
        b.push_back(8'h81);
        b.push_back(modrm(3, pick(8), rm));
        push_imm(b, 4);
      end
      9: begin
        b.push_back(8'hE8);
        push_imm(b, 4);
      end
      10: begin
        b.push_back(pick(2) ? 8'hEB : 8'h70 + 8'(pick(16)));
        push_imm(b, 1);
      end
      11: begin
        b.push_back(8'h0F);
        b.push_back(8'h80 + 8'(pick(16)));
        push_imm(b, 4);
      end
      12: begin
        if (w) begin
          b.push_back(8'h48);
          b.push_back(8'hB8 + 8'(pick(8)));
          push_imm(b, 8);
        end else begin
          b.push_back(8'hB8 + 8'(pick(8)));
          push_imm(b, 4);
        end
      end
      13: begin
        push_rex(b, mode, w);
        b.push_back(8'h8D);
        b.push_back(modrm(2, reg_field, rm == 4 ? 6 : rm));
        push_imm(b, 4);
      end
      14: begin
        b.push_back(8'hF6);
        b.push_back(modrm(3, 0, rm));
        push_imm(b, 1);
      end
      15: begin
        b.push_back(8'hF7);
        b.push_back(modrm(3, 2 + pick(2), rm));
      end
      16: begin
        b.push_back(8'hFF);
        b.push_back(modrm(0, 2 + 4 * pick(2), rm == 4 || rm == 5 ? 0 : rm));
      end
      17: begin
        nop_prefixes = pick(4);
        for (int i = 0; i < nop_prefixes; i++) b.push_back(8'h66);
        if (nop_prefixes > 1) b.push_back(8'h2E);
        b.push_back(8'h0F);
        b.push_back(8'h1F);
        case (pick(4))
          0: b.push_back(8'h00);
          1: begin
            b.push_back(8'h40);
            b.push_back(8'h00);
          end
          2: begin
            b.push_back(8'h44);
            b.push_back(8'h00);
            b.push_back(8'h00);
          end
          default: begin
            b.push_back(8'h84);
            b.push_back(8'h00);
            push_imm(b, 4);
          end
        endcase
      end
      18: begin
        b.push_back(8'h66);
        b.push_back(8'h0F);
        b.push_back(8'h6F);
        b.push_back(modrm(3, reg_field, rm));
      end
      19: begin
        b.push_back(8'hF3);
        b.push_back(8'h0F);
        b.push_back(8'h10);
        b.push_back(modrm(1, reg_field, rm == 4 ? 0 : rm));
        push_imm(b, 1);
      end
      20: begin
        b.push_back(8'h66);
        b.push_back(8'h0F);
        b.push_back(pick(2) ? 8'h38 : 8'h3A);
        b.push_back(b[2] == 8'h38 ? 8'h00 : 8'h0F);
        b.push_back(modrm(3, reg_field, rm));
        if (b[2] == 8'h3A) push_imm(b, 1);
      end
      21: begin
        b.push_back(8'h66);
        b.push_back(8'hB8 + 8'(pick(8)));
        push_imm(b, 2);
      end
      22: begin
        b.push_back(8'h0F);
        b.push_back(pick(2) ? 8'hB6 : 8'h44 + 8'(pick(8)));
        b.push_back(modrm(3, reg_field, rm));
      end
      default: begin
        b.push_back(8'hC2);
        push_imm(b, 2);
      end
    endcase
    return b;
  endfunction

  // Instruction of an exact length (1 to 15) made with segment prefixes
  function automatic bytes_t of_length(int len, bit [1:0] mode);
    bytes_t b;
    bit [7:0] pfx [6] = '{8'h2E, 8'h3E, 8'h26, 8'h64, 8'h65, 8'h36};
    case (len)
      1: b.push_back(8'h90);
      2: b = '{8'h89, 8'hC0};
      3: b = '{8'h83, 8'hC0, 8'h01};
      default: begin
        for (int i = 0; i < len - 4; i++) b.push_back(pfx[pick(6)]);
        b.push_back(8'h8B);
        // mode 16 has no SIB, so it takes [si+disp16] for the same length
        b.push_back(mode == 2'd0 ? 8'h84 : 8'h44);
        b.push_back(8'h00);
        b.push_back(8'h01);
      end
    endcase
    return b;
  endfunction

endpackage
