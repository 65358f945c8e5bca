// Re-predecode queue for lines whose carry in has changed

module l1i_repredecode_queue
  import l1i_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,

  input  logic                                     push,
  input  logic [SLOT_W-1:0]                        push_slot,
  input  logic [ADDR_W-1:0]                        push_addr,
  input  logic [1:0]                               push_mode,
  output logic                                     full,

  output logic                                     head_valid,
  output logic [SLOT_W-1:0]                        head_slot,
  output logic [ADDR_W-1:0]                        head_addr,
  output logic [1:0]                               head_mode,
  input  logic                                     pop,

  output logic [REQUEUE_DEPTH-1:0]                 entry_valid,
  output logic [REQUEUE_DEPTH-1:0][SLOT_W-1:0]     entry_slot
);

  localparam int PTR_W = $clog2(REQUEUE_DEPTH);

  logic [REQUEUE_DEPTH-1:0][ADDR_W-1:0] entry_addr;
  logic [REQUEUE_DEPTH-1:0][1:0]        entry_mode;
  logic [PTR_W-1:0]                     read_ptr;
  logic [PTR_W-1:0]                     write_ptr;

  assign full = &entry_valid;
  assign head_valid = entry_valid[read_ptr];
  assign head_slot = entry_slot[read_ptr];
  assign head_addr = entry_addr[read_ptr];
  assign head_mode = entry_mode[read_ptr];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      read_ptr <= '0;
      write_ptr <= '0;
    end else begin
      if (pop && head_valid) begin
        entry_valid[read_ptr] <= 1'b0;
        read_ptr <= read_ptr + 1'b1;
      end
      if (push && !full) begin
        entry_valid[write_ptr] <= 1'b1;
        write_ptr <= write_ptr + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push && !full) begin
      entry_slot[write_ptr] <= push_slot;
      entry_addr[write_ptr] <= push_addr;
      entry_mode[write_ptr] <= push_mode;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && full));
    end
  end

endmodule
