// One slice of the cache: bytes 8k to 8k+7 of every line in two banks of data
// and mark SRAMs, the length decoders for its eight positions and the windows
// of the lines in flight. A decode pass takes three cycles from the pins to the
// result registers. Line writes take the entry's own bytes and the marks from the
// top, and fetch reads go straight to the SRAM address and return two cycles later.

module l1i_slice
  import l1i_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                      scan_en,
  input  logic                      scan_mode,
  input  logic [1:0]                scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]                scan_out,

  input  logic                      dec_valid,
  input  logic                      dec_load,
  input  logic [TAG_W-1:0]          dec_tag,
  input  logic [1:0]                dec_mode,
  input  logic                      dec_next_valid,
  input  logic [127:0]              dec_window,
  input  logic [7:0]                dec_req,
  input  logic [7:0][STATE_W-1:0]   dec_state,

  output logic                      res_valid,
  output logic [TAG_W-1:0]          res_tag,
  output logic [7:0]                res_pos,
  output logic [7:0]                res_done,
  output logic [7:0][4:0]           res_len,
  output logic [7:0][1:0]           res_class,
  output logic [7:0]                res_branch,
  output logic [7:0][4:0]           res_next,
  output logic [7:0][3:0]           res_used,
  output logic [7:0][STATE_W-1:0]   res_state,

  input  logic                      wr_valid,
  input  logic                      wr_marks_only,
  input  logic [TAG_W-1:0]          wr_tag,
  input  logic                      wr_bank,
  input  logic [ROW_W-1:0]          wr_row,
  input  logic [7:0]                wr_start,
  input  logic [15:0]               wr_class,
  input  logic [7:0]                wr_branch,
  input  logic                      wr_mark_valid,

  input  logic                      rd_valid,
  input  logic                      rd_bank,
  input  logic [ROW_W-1:0]          rd_row,
  output logic [63:0]               rd_data,
  output logic [MARK_W-1:0]         rd_marks
);

  localparam int ENTRIES = 8;

  typedef struct packed {
    logic [15:0][7:0] window;
    logic [1:0]       mode;
    logic             next_valid;
  } entry_t;

  // Decode input registers
  logic                   dec_valid_q;
  logic                   dec_load_q;
  logic [TAG_W-1:0]       dec_tag_q;
  logic [1:0]             dec_mode_q;
  logic                   dec_next_valid_q;
  logic [7:0]             dec_req_q;
  logic [ENTRIES:0]       dec_source_q;
  logic [127:0]           dec_window_q;
  dec_state_t [7:0]       dec_state_q;
  logic                   window_clk;
  logic                   state_clk;

  // Entries in flight
  entry_t                 entry [ENTRIES];
  logic [ENTRIES-1:0]     entry_clk;
  entry_t                 decode_entry;
  logic [63:0]            write_data;

  // Decode pipeline
  dec_state_t [7:0]       decode_state;
  logic [7:0]             decode_pos;
  logic                   out_valid;
  logic [TAG_W-1:0]       out_tag;
  logic [7:0]             out_pos;
  logic [7:0]             out_done;
  logic [7:0][4:0]        out_len;
  logic [7:0][1:0]        out_class;
  logic [7:0]             out_branch;
  logic [7:0][4:0]        out_next;
  logic [7:0][3:0]        out_used;
  dec_state_t [7:0]       out_state;
  logic                   result_clk;

  // Write command
  logic                   wr_valid_q;
  logic                   wr_marks_only_q;
  logic [TAG_W-1:0]       wr_tag_q;
  logic                   wr_bank_q;
  logic [ROW_W-1:0]       wr_row_q;
  logic [7:0]             wr_start_q;
  logic [15:0]            wr_class_q;
  logic [7:0]             wr_branch_q;
  logic                   wr_mark_valid_q;
  logic                   command_clk;
  logic [31:0]            marks;
  logic [MARK_W-1:0]      mark_row;

  // SRAM banks and read path
  logic [1:0]             bank_write;
  logic [1:0]             bank_read;
  logic [1:0][ROW_W-1:0]  bank_addr;
  logic [1:0][63:0]       bank_data;
  logic [1:0][MARK_W-1:0] bank_marks;
  logic                   rd_valid_q;
  logic                   rd_bank_q;
  logic                   read_clk;

  // Scan chains are stitched by the flow after synthesis
  assign scan_out = '0;

  // Decode input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_valid_q <= 1'b0;
    end else begin
      dec_valid_q <= dec_valid;
    end
  end

  always_ff @(posedge clk) begin
    dec_load_q <= dec_load;
    dec_tag_q <= dec_tag;
    dec_mode_q <= dec_mode;
    dec_next_valid_q <= dec_next_valid;
    dec_req_q <= dec_req;
  end

  // One-hot window source of the pass (an entry, or the input register on a
  // load), decoded ahead of the register to shorten the window select
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      dec_source_q[e] <= !dec_load && (dec_tag == TAG_W'(e));
    end
    dec_source_q[ENTRIES] <= dec_load;
  end

  l1i_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (dec_valid && dec_load),
    .test_enable (scan_mode),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    dec_window_q <= dec_window;
  end

  l1i_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (dec_valid && !dec_load),
    .test_enable (scan_mode),
    .gated_clk   (state_clk)
  );

  always_ff @(posedge state_clk) begin
    dec_state_q <= dec_state;
  end

  // Entries in flight, loaded one cycle after the window arrives
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    l1i_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (dec_valid_q && dec_load_q && (dec_tag_q == TAG_W'(e))),
      .test_enable (scan_mode),
      .gated_clk   (entry_clk[e])
    );

    entry_t entry_q;

    always_ff @(posedge entry_clk[e]) begin
      entry_q.window <= dec_window_q;
      entry_q.mode <= dec_mode_q;
      entry_q.next_valid <= dec_next_valid_q;
    end

    assign entry[e] = entry_q;
  end

  // Window of the pass. A loading pass decodes from the input register
  // because its entry is written at the end of the same cycle.
  always_comb begin
    decode_entry = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      decode_entry = decode_entry | (entry[e] & {$bits(entry_t){dec_source_q[e]}});
    end
    decode_entry.window = decode_entry.window | (dec_window_q & {128{dec_source_q[ENTRIES]}});
    decode_entry.mode = decode_entry.mode | (dec_mode_q & {2{dec_source_q[ENTRIES]}});
    decode_entry.next_valid = decode_entry.next_valid || (dec_next_valid_q && dec_source_q[ENTRIES]);
  end

  assign decode_pos = dec_load_q ? '1 : dec_req_q;
  assign decode_state = dec_load_q ? '0 : dec_state_q;

  // Length decode
  l1i_slice_decode u_decode (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_mode     (scan_mode),
    .in_valid      (dec_valid_q),
    .in_tag        (dec_tag_q),
    .in_pos        (decode_pos),
    .in_window     (decode_entry.window),
    .in_mode       (decode_entry.mode),
    .in_next_valid (decode_entry.next_valid),
    .in_state      (decode_state),
    .out_valid     (out_valid),
    .out_tag       (out_tag),
    .out_pos       (out_pos),
    .out_done      (out_done),
    .out_len       (out_len),
    .out_class     (out_class),
    .out_branch    (out_branch),
    .out_next      (out_next),
    .out_used      (out_used),
    .out_state     (out_state)
  );

  // Result registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= out_valid;
    end
  end

  l1i_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (out_valid),
    .test_enable (scan_mode),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    res_tag <= out_tag;
    res_pos <= out_pos;
    res_done <= out_done;
    res_len <= out_len;
    res_class <= out_class;
    res_branch <= out_branch;
    res_next <= out_next;
    res_used <= out_used;
    res_state <= out_state;
  end

  // Write command
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid_q <= 1'b0;
    end else begin
      wr_valid_q <= wr_valid;
    end
  end

  l1i_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (wr_valid),
    .test_enable (scan_mode),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    wr_marks_only_q <= wr_marks_only;
    wr_tag_q <= wr_tag;
    wr_bank_q <= wr_bank;
    wr_row_q <= wr_row;
    wr_start_q <= wr_start;
    wr_class_q <= wr_class;
    wr_branch_q <= wr_branch;
    wr_mark_valid_q <= wr_mark_valid;
  end

  // Mark row with even parity, all zero for a mark-valid clear
  for (genvar i = 0; i < 8; i++) begin : g_marks
    assign marks[4 * i] = wr_start_q[i];
    assign marks[4 * i + 2 -: 2] = wr_class_q[2 * i + 1 -: 2];
    assign marks[4 * i + 3] = wr_branch_q[i];
  end

  always_comb begin
    mark_row = '0;
    if (!wr_marks_only_q) begin
      mark_row[31:0] = marks;
      mark_row[32] = wr_mark_valid_q;
      mark_row[33] = wr_mark_valid_q ^ (^marks);
    end
  end

  assign write_data = entry[wr_tag_q].window[7:0];

  // SRAM banks. The top never reads and writes one bank in the same cycle.
  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign bank_write[b] = wr_valid_q && (wr_bank_q == 1'(b));
    assign bank_read[b] = rd_valid && (rd_bank == 1'(b));
    assign bank_addr[b] = bank_write[b] ? wr_row_q : rd_row;

    l1i_sram_data u_data (
      .clk    (clk),
      .enable ((bank_write[b] && !wr_marks_only_q) || bank_read[b]),
      .write  (bank_write[b] && !wr_marks_only_q),
      .addr   (bank_addr[b]),
      .wdata  (write_data),
      .rdata  (bank_data[b])
    );

    l1i_sram_mark u_mark (
      .clk    (clk),
      .enable (bank_write[b] || bank_read[b]),
      .write  (bank_write[b]),
      .addr   (bank_addr[b]),
      .wdata  (mark_row),
      .rdata  (bank_marks[b])
    );
  end

  // Read registers, loaded at the edge after the SRAM read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid_q <= 1'b0;
    end else begin
      rd_valid_q <= rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    rd_bank_q <= rd_bank;
  end

  l1i_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (rd_valid_q),
    .test_enable (scan_mode),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rd_data <= bank_data[rd_bank_q];
    rd_marks <= bank_marks[rd_bank_q];
  end

endmodule
