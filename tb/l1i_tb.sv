// Testbench of l1i_top
//
// Runs, selected by +test=NAME (+seed=N where noted):
//   workload  sequential fills at full rate in 64-bit and 32-bit code, fetches alongside,
//             FIGURE fill_cycles_per_line
//   random    fills with gaps and out of order, stores, fetches, register accesses (+seed)
//   fetch     latency without contention, FIGURE fetch_latency_cycles, fetches held behind
//             line writes (DR3)
//   decode    every length at every position, prefix runs, line ends (DR1, DR6, cases 1 and 4),
//             continuations after an escape, at a SIB and in prefix runs, the pace of carried
//             passes, every opcode and prefix run at every byte in every mode, with and without
//             successor
//   carry     stores, re-predecodes and the carry table (DR2, DR4, DR5, cases 2, 3 and 5),
//             lines held behind carried passes, store, fill and queue orderings on one slot
//             (F1 to F5, F8), a store for a replaced line behind younger lines, fetches of
//             queued slots, a carry change after the line's entry was replaced (F6), then the
//             cases of the six runs below
//   admission lines at the full fill rate that each queue a re-predecode (F8),
//             FIGURE admission_alternate_cycles_per_line, admission_falling_cycles_per_line
//   store_queue_full  a store taken by the store sequencer while refills fill the re-predecode
//             queue: the ports open again and every fetch is answered, each wait bounded.
//             Then a store amid lines that each queue a re-predecode, written within a bound
//   predecode_off_fill  a fill with predecode disabled clears the slot fields that name its slot
//   store_successor  a store to the sequential successor of the line resolved before it takes
//             that line's carry out, without a table search
//   carried_store  stores into the bytes of a paired successor that the line before decoded:
//             the line before reads as untracked and the successor's entry stays stale, also
//             for a continuation, and the stale carry out of such a line reaches the next line
//   predecode_off_store  a store with predecode disabled that moves the first start of the
//             resident successor: the successor reads as untracked and is refilled with
//             mark-valid clear until the line before is written again with predecode enabled
//   predecode_off_carry  a line written with predecode disabled is the line resolved just
//             before the next one, which takes its carry out, with a continuation and with
//             an offset carry from the table into the line
//   regs      register block, snapshot, flush, control after one reset (DR7, case 6)
//   resets    each reset in traffic, first access after reset, minimum-length resets
//             alone and together during the flush and snapshot handshakes, ready outputs
//             after a reset with and without scan mode
//   crossing  instructions that begin in slice 6 and end in the next line: mark-valid of
//             slices 6 and 7
//   queued_fetch  fetches of slots with a queued re-predecode, compared from the cycle of
//             the carry table update

`timescale 1ns/1ps

module l1i_tb;
  import l1i_ref_pkg::*;
  import l1i_gen_pkg::*;

  // Clocks and resets
  real period_ns = 1.25;
  real fabric_period_ns = 2.5;
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic fabric_rst_n = 1'b1;

  // Ports
  logic fill_valid = 1'b0;
  logic fill_ready;
  logic fill_beat = 1'b0;
  logic [255:0] fill_data = '0;
  logic [8:0] fill_slot = '0;
  logic [45:0] fill_line_addr = '0;
  logic [1:0] fill_mode = '0;
  logic inv_valid = 1'b0;
  logic inv_ready;
  logic [8:0] inv_slot = '0;
  logic [45:0] inv_line_addr = '0;
  logic [2:0] inv_chunk = '0;
  logic [7:0] inv_byte_en = '0;
  logic [63:0] inv_data = '0;
  logic [1:0] inv_mode = '0;
  logic fetch_req_valid = 1'b0;
  logic fetch_req_ready;
  logic [8:0] fetch_req_slot = '0;
  logic fetch_req_half = 1'b0;
  logic fetch_rsp_valid;
  logic [255:0] fetch_rsp_data;
  logic [127:0] fetch_rsp_marks;
  logic [3:0] fetch_rsp_mark_valid;
  logic fetch_rsp_parity_error;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  // Single slave on the bus
  assign ahb_hready = ahb_hreadyout;

  // Scan inputs toggle whenever the scan enable is low, because the functional
  // constraints leave their setup untimed. A private LFSR keeps the test's own
  // random sequence unchanged.
  logic [31:0] scan_noise = 32'h1234_5677;
  always @(negedge core_clk) begin
    scan_noise <= {scan_noise[30:0], scan_noise[31] ^ scan_noise[21] ^ scan_noise[1] ^ scan_noise[0]};
    if (!scan_en) scan_in <= scan_noise[19:0];
  end

  l1i_top dut (
    .core_clk              (core_clk),
    .fabric_clk            (fabric_clk),
    .core_rst_n            (core_rst_n),
    .fabric_rst_n          (fabric_rst_n),
    .fill_valid            (fill_valid),
    .fill_ready            (fill_ready),
    .fill_beat             (fill_beat),
    .fill_data             (fill_data),
    .fill_slot             (fill_slot),
    .fill_line_addr        (fill_line_addr),
    .fill_mode             (fill_mode),
    .inv_valid             (inv_valid),
    .inv_ready             (inv_ready),
    .inv_slot              (inv_slot),
    .inv_line_addr         (inv_line_addr),
    .inv_chunk             (inv_chunk),
    .inv_byte_en           (inv_byte_en),
    .inv_data              (inv_data),
    .inv_mode              (inv_mode),
    .fetch_req_valid       (fetch_req_valid),
    .fetch_req_ready       (fetch_req_ready),
    .fetch_req_slot        (fetch_req_slot),
    .fetch_req_half        (fetch_req_half),
    .fetch_rsp_valid       (fetch_rsp_valid),
    .fetch_rsp_data        (fetch_rsp_data),
    .fetch_rsp_marks       (fetch_rsp_marks),
    .fetch_rsp_mark_valid  (fetch_rsp_mark_valid),
    .fetch_rsp_parity_error(fetch_rsp_parity_error),
    .ahb_hsel              (ahb_hsel),
    .ahb_haddr             (ahb_haddr),
    .ahb_htrans            (ahb_htrans),
    .ahb_hwrite            (ahb_hwrite),
    .ahb_hsize             (ahb_hsize),
    .ahb_hwdata            (ahb_hwdata),
    .ahb_hready            (ahb_hready),
    .ahb_hreadyout         (ahb_hreadyout),
    .ahb_hrdata            (ahb_hrdata),
    .ahb_hresp             (ahb_hresp),
    .scan_en               (scan_en),
    .scan_mode             (scan_mode),
    .scan_in               (scan_in),
    .scan_out              (scan_out)
  );

  // Register map
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CTRL = 12'h004;
  localparam bit [11:0] REG_CMD = 12'h008;
  localparam bit [11:0] REG_STATUS = 12'h00C;
  localparam bit [11:0] REG_LINES_FILLED = 12'h010;
  localparam bit [11:0] REG_SECOND_PASSES = 12'h014;
  localparam bit [11:0] REG_REPREDECODES = 12'h018;
  localparam bit [11:0] REG_FETCHES = 12'h01C;
  localparam bit [11:0] REG_PARITY_ERRORS = 12'h020;
  localparam bit [11:0] REG_CARRY_HITS = 12'h024;
  localparam bit [11:0] REG_PARITY_INFO = 12'h028;
  localparam bit [31:0] ID_VALUE = 32'h4C31_4901;

  // Minimum reset lengths
  localparam int CORE_RESET_CYCLES = 16;
  localparam int FABRIC_RESET_CYCLES = 8;

  // Cycles that each extra pass adds to a line
  localparam int PASS_CYCLES = 5;

  // Bench state
  l1i_ref_model model;
  string test_name = "workload";
  int seed = 1;
  longint cyc = 0;
  longint fcyc = 0;
  int errors = 0;
  bit finished = 1'b0;
  int fetches_accepted = 0;
  int fetch_checked = 0;
  int fetch_marks_checked = 0;
  bit uncertain = 1'b0;
  bit background_fetch = 1'b0;
  bit background_ahb = 1'b0;
  bit traffic_stop = 1'b0;
  bit ahb_trace = 1'b0;
  bit [8:0] fetch_pool [$];
  int used_slots [int];
  bit [45:0] next_fresh_addr = 46'h100;
  int next_fresh_slot = 0;

  // Fill monitor state
  bit beat0_open = 1'b0;
  longint beat0_stamp;
  bit [255:0] beat0_data;
  bit [8:0] beat0_slot;
  bit [45:0] beat0_addr;
  bit [1:0] beat0_mode;
  bit line_pending = 1'b0;
  bit [511:0] pend_data;
  bit [8:0] pend_slot;
  bit [45:0] pend_addr;
  bit [1:0] pend_mode;
  longint pend_stamp;
  longint first_beat_cyc = -1;
  longint last_beat_cyc = -1;
  int lines_accepted = 0;
  longint last_fill_cyc = -1000;
  longint slot_write_cyc [int];
  longint slot_fill_cyc [int];
  int fill_stalls = 0;

  // Tag-side interlocks: beat 0 waits for the slot's fetches, fetches wait for a
  // beat 0 that is about to be presented, and a store for a replaced line is withdrawn
  bit fill_wanted [int];
  bit [45:0] beat0_presented [int];
  bit store_withdrawn = 1'b0;

  // Store monitor state
  typedef struct {
    bit [8:0] slot;
    bit [45:0] addr;
    bit [2:0] chunk;
    bit [7:0] byte_en;
    bit [63:0] data;
    bit [1:0] mode;
    longint stamp;
    bit waiting;
    bit closed;
  } store_t;
  store_t store_q [$];
  int stores_accepted = 0;
  int stores_discarded = 0;
  int counter_slack = 0;

  // Cycles after its last beat in which a fill may still be in flight. A store accepted
  // in that time waits for it and resolves against the newest fill of its slot.
  localparam int FILL_FLIGHT = 32;
  longint last_store_cyc = -1000;

  // Fetch monitor state
  typedef struct {
    int id;
    bit [8:0] slot;
    bit half;
    longint stamp;
    bit uncertain;
  } fetch_t;
  typedef struct {
    bit [255:0] data;
    bit [127:0] marks;
    bit [3:0] mark_valid;
    bit parity_error;
    int latency;
  } response_t;
  fetch_t fetch_q [$];
  response_t responses [int];
  int fetch_id = 0;

  // Reset tracking
  bit core_reset_seen = 1'b0;
  longint core_release_cyc = -1000;
  bit core_ready_checks = 1'b1;

  // Errors and verdict

  task automatic fail(string what);
    errors++;
    $display("ERROR at core cycle %0d (%0t): %s", cyc, $time, what);
    if (errors >= 10) begin
      $display("BENCH FAIL %0d errors, first shown above", errors);
      $finish;
    end
  endtask

  function automatic void note(string what);
    $display("note: %s", what);
  endfunction

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("fabric_period_ns=%f", fabric_period_ns));
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // The fabric clock starts at an unrelated phase so that edges drift against the core clock
  initial begin
    #0.7071;
    forever #(fabric_period_ns / 2.0) fabric_clk = ~fabric_clk;
  end

  always @(posedge fabric_clk) fcyc <= fcyc + 1;

  // Watchdog
  initial begin
    #400us;
    $display("BENCH FAIL watchdog expired in test %s", test_name);
    $finish;
  end

  // Port monitor, in one block so that the model sees events in a fixed order
  always @(posedge core_clk) begin
    bit fill_acc;
    bit inv_acc;
    bit req_acc;
    cyc = cyc + 1;
    fill_acc = fill_valid && fill_ready;
    inv_acc = inv_valid && inv_ready;
    req_acc = fetch_req_valid && fetch_req_ready;
    if (fill_valid && !fill_ready && core_rst_n) fill_stalls++;

    // Nothing is accepted or answered in reset. The first edge is skipped: a start state with the
    // core reset synchronizer already low gives the asynchronous clears no edge, so they act at this edge.
    if (!core_rst_n && core_ready_checks && cyc > 1) begin
      if (fill_ready !== 1'b0 || inv_ready !== 1'b0 || fetch_req_ready !== 1'b0 || fetch_rsp_valid !== 1'b0) begin
        fail($sformatf("ready or response high in core reset (fill %b inv %b fetch %b rsp %b)", fill_ready, inv_ready,
                       fetch_req_ready, fetch_rsp_valid));
      end
    end
    if (core_rst_n && cyc <= core_release_cyc + 2 && (fill_acc || inv_acc || req_acc)) begin
      fail($sformatf("transfer accepted %0d cycles after core reset release", cyc - core_release_cyc));
    end

    if (!core_rst_n) begin
      if (!core_reset_seen) on_core_reset();
      core_reset_seen = 1'b1;
    end else begin
      if (core_reset_seen) core_release_cyc = cyc;
      core_reset_seen = 1'b0;

      // Line whose beat 1 came at the previous edge: pair it with this beat
      if (line_pending) begin
        bit paired;
        paired = fill_acc && fill_beat == 1'b0 && fill_line_addr == pend_addr + 46'd1 && fill_mode == pend_mode;
        model.fill(pend_slot, pend_addr, pend_mode, pend_data, paired, paired ? fill_data[63:0] : 64'd0, pend_stamp);
        slot_write_cyc[pend_slot] = cyc;
        line_pending = 1'b0;
      end

      // Fill beats
      if (fill_acc) begin
        if (first_beat_cyc < 0) first_beat_cyc = cyc;
        last_beat_cyc = cyc;
        last_fill_cyc = cyc;
        slot_fill_cyc[fill_slot] = cyc;
        if (model.verbose) $display("cycle %0d: beat %0d of line %h accepted for slot %0d", cyc, fill_beat, fill_line_addr, fill_slot);
        if (fill_beat == 1'b0) begin
          if (beat0_open) fail("beat 0 accepted while a line waits for its beat 1");
          beat0_open = 1'b1;
          beat0_stamp = cyc;
          beat0_data = fill_data;
          beat0_slot = fill_slot;
          beat0_addr = fill_line_addr;
          beat0_mode = fill_mode;
        end else begin
          if (!beat0_open) fail("beat 1 accepted without beat 0");
          if (fill_slot != beat0_slot || fill_line_addr != beat0_addr || fill_mode != beat0_mode) begin
            fail("bench drove beat 1 with another line's slot, address or mode");
          end
          beat0_open = 1'b0;
          line_pending = 1'b1;
          pend_data = {fill_data, beat0_data};
          pend_slot = beat0_slot;
          pend_addr = beat0_addr;
          pend_mode = beat0_mode;
          pend_stamp = beat0_stamp;
          lines_accepted++;
        end
      end

      // Stores. A store that meets a fill of its slot waits for it and for every fill of
      // the slot accepted meanwhile, so it is applied once the slot has been quiet.
      if (inv_acc) begin
        store_t s;
        s.slot = inv_slot;
        s.addr = inv_line_addr;
        s.chunk = inv_chunk;
        s.byte_en = inv_byte_en;
        s.data = inv_data;
        s.mode = inv_mode;
        s.stamp = cyc;
        s.waiting = fill_in_flight(inv_slot);
        if (model.verbose) $display("cycle %0d: store for line %h accepted for slot %0d, waiting %0d", cyc, inv_line_addr, inv_slot, s.waiting);
        s.closed = 1'b0;
        foreach (store_q[i]) store_q[i].closed = 1'b1;
        store_q.push_back(s);
        stores_accepted++;
        last_store_cyc = cyc;
      end
      apply_stores();

      // Fetch requests
      if (req_acc) begin
        fetch_t f;
        f.id = fetch_id++;
        f.slot = fetch_req_slot;
        f.half = fetch_req_half;
        f.stamp = cyc;
        f.uncertain = uncertain || model.requeue.size() > 0;
        fetch_q.push_back(f);
        fetches_accepted++;
      end
    end

    // Fetch responses
    if (fetch_rsp_valid === 1'b1) begin
      if (fetch_q.size() == 0) begin
        fail("fetch response without a request");
      end else begin
        fetch_t f;
        response_t r;
        f = fetch_q.pop_front();
        r.data = fetch_rsp_data;
        r.marks = fetch_rsp_marks;
        r.mark_valid = fetch_rsp_mark_valid;
        r.parity_error = fetch_rsp_parity_error;
        r.latency = int'(cyc - f.stamp);
        responses[f.id] = r;
        check_response(f, r);
      end
    end
  end

  function automatic bit fill_in_flight(bit [8:0] slot);
    if (beat0_open && beat0_slot == slot) return 1'b1;
    if (line_pending && pend_slot == slot) return 1'b1;
    return slot_fill_cyc.exists(slot) && cyc - slot_fill_cyc[slot] <= FILL_FLIGHT;
  endfunction

  function automatic bit store_open(store_t s);
    return s.waiting && !s.closed && fill_in_flight(s.slot);
  endfunction

  // Stores in acceptance order, each after the fills whose beat 0 came no later
  task automatic apply_stores();
    while (store_q.size() > 0 && !line_pending && !(beat0_open && beat0_stamp <= store_q[0].stamp)) begin
      store_t s = store_q[0];
      version_t v;
      if (store_open(s)) break;
      void'(store_q.pop_front());
      slot_write_cyc[s.slot] = cyc;
      if (!model.has(s.slot)) begin
        model.forget(s.slot, s.stamp);
        continue;
      end
      v = model.latest(s.slot);
      if (v.addr != s.addr) begin
        if (!s.waiting) fail($sformatf("bench sent a store for line %h after slot %0d was refilled with %h", s.addr, s.slot, v.addr));
        stores_discarded++;
        continue;
      end
      model.store(s.slot, s.addr, s.chunk, s.byte_en, s.data, s.mode, s.stamp);
    end
  endtask

  task automatic check_response(fetch_t f, response_t r);
    version_t v;
    string msg;
    bit marks_checked;
    int first;
    if (beat0_open && beat0_slot == f.slot && beat0_stamp <= f.stamp) begin
      fail($sformatf("fetch of slot %0d answered while the fill accepted at cycle %0d is still in staging", f.slot,
                     beat0_stamp));
      return;
    end
    if (line_pending && pend_slot == f.slot && pend_stamp <= f.stamp) begin
      fail($sformatf("fetch of slot %0d answered before its fill was written", f.slot));
      return;
    end
    // Stores accepted before the fetch have landed once it is answered
    foreach (store_q[i]) if (store_q[i].slot == f.slot && store_q[i].stamp <= f.stamp) store_q[i].closed = 1'b1;
    apply_stores();
    foreach (store_q[i]) begin
      if (store_q[i].slot == f.slot && store_q[i].stamp <= f.stamp) begin
        note($sformatf("fetch id %0d not checked, the store accepted at %0d is still ordered behind a fill", f.id, store_q[i].stamp));
        return;
      end
    end

    // Anything from the last write accepted before the fetch to the newest one will do
    first = model.lookup_index(f.slot, f.stamp);
    if (first < 0) return;
    for (int i = first; i < model.versions[f.slot].size(); i++) if (!model.versions[f.slot][i].known) return;
    v = model.versions[f.slot][first];
    marks_checked = !f.uncertain && !uncertain && model.requeue.size() == 0;
    msg = check_fetch(v, f.half, r.data, r.marks, r.mark_valid, r.parity_error, marks_checked);
    for (int i = first + 1; i < model.versions[f.slot].size() && msg != ""; i++) begin
      if (check_fetch(model.versions[f.slot][i], f.half, r.data, r.marks, r.mark_valid, r.parity_error, marks_checked) == "") msg = "";
    end

    // A store accepted after the fetch may have landed before the fetch read the slot
    if (msg != "") begin
      foreach (store_q[i]) begin
        store_t s = store_q[i];
        bit [511:0] merged = model.latest(f.slot).data;
        if (s.slot != f.slot || s.addr != model.latest(f.slot).addr) continue;
        for (int k = 0; k < 8; k++) if (s.byte_en[k]) merged[64*s.chunk + 8*k +: 8] = s.data[8*k +: 8];
        if (merged[256*f.half +: 256] == r.data) begin
          store_q[i].closed = 1'b1;
          apply_stores();
          msg = "";
          marks_checked = 1'b0;
          break;
        end
      end
    end

    // Name the write whose data came back, if any
    if (msg != "") begin
      bit data_in_range = 1'b0;
      for (int i = first; i < model.versions[f.slot].size(); i++) begin
        if (model.versions[f.slot][i].data[256*f.half +: 256] == r.data) data_in_range = 1'b1;
      end
      foreach (model.versions[f.slot][i]) begin
        version_t other = model.versions[f.slot][i];
        if (!data_in_range && i < first && other.known && other.data[256*f.half +: 256] == r.data) begin
          msg = $sformatf("%s; the data is that of the earlier write accepted at cycle %0d (line %h), older than the last write accepted before the fetch",
                          msg, other.stamp, other.addr);
        end
      end
    end

    fetch_checked++;
    if (marks_checked) fetch_marks_checked++;
    if (msg != "") begin
      fail($sformatf("fetch id %0d slot %0d half %0d accepted at cycle %0d, answered after %0d (line %h mode %0d): %s", f.id,
                     f.slot, f.half, f.stamp, r.latency, v.addr, v.mode, msg));
      history(f.slot, f.half, r);
    end
  endtask

  // Versions of a slot, marking those whose data the response carries
  function automatic void history(bit [8:0] slot, bit half, response_t r);
    foreach (model.versions[slot][i]) begin
      version_t v = model.versions[slot][i];
      $display("    slot %0d version %0d: stamp %0d known %0d line %h mode %0d data %s mark-valid %b", slot, i, v.stamp,
               v.known, v.addr, v.mode, v.data[256*half +: 256] == r.data ? "matches" : "differs", v.mark_valid);
    end
  endfunction

  // Core reset: writes in flight are lost, so their slots are no longer known
  function automatic void on_core_reset();
    if (line_pending) model.forget(pend_slot, cyc);
    if (beat0_open) model.forget(beat0_slot, cyc);
    foreach (store_q[i]) model.forget(store_q[i].slot, cyc);
    foreach (slot_write_cyc[s]) if (slot_write_cyc[s] > cyc - 80) model.forget(9'(s), cyc);
    line_pending = 1'b0;
    beat0_open = 1'b0;
    store_q.delete();
    fetch_q.delete();
    model.reset_core();
    fetches_accepted = 0;
  endfunction

  // AHB outputs in fabric reset, from the second edge on since they are reset synchronously
  int fabric_reset_edges = 0;
  always @(posedge fabric_clk) begin
    fabric_reset_edges = fabric_rst_n ? 0 : fabric_reset_edges + 1;
    if (fabric_reset_edges >= 2 && !finished) begin
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ahb_hrdata !== 32'd0) begin
        fail($sformatf("AHB outputs in fabric reset: hreadyout %b hresp %b hrdata %h", ahb_hreadyout, ahb_hresp,
                       ahb_hrdata));
      end
    end
  end

  // Drivers

  task automatic core_cycles(int n);
    repeat (n) @(posedge core_clk);
    #0.1;
  endtask

  function automatic bit fetch_outstanding(bit [8:0] slot);
    if (fetch_req_valid && fetch_req_slot == slot) return 1'b1;
    foreach (fetch_q[i]) if (fetch_q[i].slot == slot) return 1'b1;
    return 1'b0;
  endfunction

  task automatic send_beat(bit beat, bit [255:0] data, bit [8:0] slot, bit [45:0] addr, bit [1:0] mode);
    // Beat 0 is never presented to a slot with a fetch outstanding
    if (beat == 1'b0) begin
      fill_wanted[slot] = 1'b1;
      while (fetch_outstanding(slot)) begin
        @(posedge core_clk);
        #0.1;
      end
      beat0_presented[slot] = addr;
      if (inv_valid && inv_slot == slot && inv_line_addr != addr) begin
        inv_valid = 1'b0;
        store_withdrawn = 1'b1;
      end
    end
    fill_valid = 1'b1;
    fill_beat = beat;
    fill_data = data;
    fill_slot = slot;
    fill_line_addr = addr;
    fill_mode = mode;
    do @(posedge core_clk); while (fill_ready !== 1'b1);
    #0.1;
    fill_valid = 1'b0;
    fill_data = {8{$urandom}};
    if (beat == 1'b0) fill_wanted.delete(slot);
  endtask

  task automatic send_line(bit [8:0] slot, bit [45:0] addr, bit [1:0] mode, bit [511:0] data, int gap = 0);
    send_beat(1'b0, data[255:0], slot, addr, mode);
    if (gap > 0) core_cycles(gap);
    send_beat(1'b1, data[511:256], slot, addr, mode);
    used_slots[slot] = 1;
  endtask

  // A store for a line whose replacement has been presented is withdrawn, and
  // store_withdrawn tells the caller. With late set it is sent anyway, as a store that
  // meets the replacement in flight and must be discarded.
  task automatic send_store(bit [8:0] slot, bit [45:0] addr, bit [2:0] chunk, bit [7:0] byte_en, bit [63:0] data,
                            bit [1:0] mode, input bit late = 1'b0);
    store_withdrawn = !late && beat0_presented.exists(slot) && beat0_presented[slot] != addr;
    if (store_withdrawn) return;
    inv_valid = 1'b1;
    inv_slot = slot;
    inv_line_addr = addr;
    inv_chunk = chunk;
    inv_byte_en = byte_en;
    inv_data = data;
    inv_mode = mode;
    do @(posedge core_clk); while (inv_ready !== 1'b1 && !store_withdrawn);
    #0.1;
    inv_valid = 1'b0;
  endtask

  task automatic send_fetch(bit [8:0] slot, bit half, output int id);
    while (fill_wanted.exists(slot)) begin
      @(posedge core_clk);
      #0.1;
    end
    fetch_req_valid = 1'b1;
    fetch_req_slot = slot;
    fetch_req_half = half;
    id = fetch_id;
    do @(posedge core_clk); while (fetch_req_ready !== 1'b1);
    #0.1;
    fetch_req_valid = 1'b0;
  endtask

  task automatic wait_response(int id, output response_t r);
    int guard = 0;
    while (!responses.exists(id)) begin
      @(posedge core_clk);
      guard++;
      if (guard > 2000) begin
        fail($sformatf("no response to fetch id %0d", id));
        r = '{default: '0};
        return;
      end
    end
    #0.1;
    r = responses[id];
  endtask

  task automatic fetch_now(bit [8:0] slot, bit half, output response_t r);
    int id;
    send_fetch(slot, half, id);
    wait_response(id, r);
  endtask

  // Let every write land, then run the queued re-predecodes in the model
  task automatic settle(int cycles = 150);
    core_cycles(cycles + 60 * model.requeue.size());
    void'(model.drain(cyc));
    core_cycles(cycles);
    void'(model.drain(cyc));
  endtask

  // Strict fetch of both halves of every known slot
  task automatic check_all_slots();
    int id;
    response_t r;
    foreach (used_slots[s]) begin
      if (!model.has(9'(s))) continue;
      send_fetch(9'(s), 1'b0, id);
      send_fetch(9'(s), 1'b1, id);
    end
    if (fetch_id > 0) wait_response(fetch_id - 1, r);
  endtask

  // AHB master: single transfers with an idle cycle after each
  task automatic ahb_access(bit write, bit [11:0] addr, bit [31:0] wdata, bit [2:0] size, output bit [31:0] rdata,
                            output bit error);
    int wait_cycles = 0;
    bit first_error = 1'b0;
    @(posedge fabric_clk);
    #0.1;
    ahb_hsel = 1'b1;
    ahb_haddr = addr;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = size;
    @(posedge fabric_clk);
    #0.1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = wdata;
    error = 1'b0;
    forever begin
      @(posedge fabric_clk);
      if (!fabric_rst_n) begin
        rdata = '0;
        #0.1;
        return;
      end
      if (ahb_hreadyout === 1'b1) break;
      if (ahb_hresp === 1'b1) first_error = 1'b1;
      wait_cycles++;
      if (wait_cycles > 20) begin
        fail("AHB transfer never completed");
        break;
      end
    end
    rdata = ahb_hrdata;
    error = ahb_hresp;
    if (ahb_trace) begin
      $display("ahb %s %h size %0d data %h resp %0d at fabric cycle %0d", write ? "write" : "read", addr, size,
               write ? wdata : rdata, error, fcyc);
    end
    if (error && !(first_error && wait_cycles == 1)) fail($sformatf("ERROR response at %h is not two cycles", addr));
    if (!error && wait_cycles != 0) fail($sformatf("OKAY response at %h took %0d wait states", addr, wait_cycles));
    #0.1;
  endtask

  task automatic ahb_read(bit [11:0] addr, output bit [31:0] rdata, input bit expect_error = 1'b0);
    bit error;
    ahb_access(1'b0, addr, 32'd0, 3'd2, rdata, error);
    if (error !== expect_error) fail($sformatf("read of %h: response %0d, expected %0d", addr, error, expect_error));
  endtask

  task automatic ahb_write(bit [11:0] addr, bit [31:0] wdata, input bit expect_error = 1'b0);
    bit [31:0] rdata;
    bit error;
    ahb_access(1'b1, addr, wdata, 3'd2, rdata, error);
    if (error !== expect_error) fail($sformatf("write of %h: response %0d, expected %0d", addr, error, expect_error));
  endtask

  task automatic expect_reg(bit [11:0] addr, bit [31:0] value, bit [31:0] mask = 32'hFFFF_FFFF);
    bit [31:0] rdata;
    ahb_read(addr, rdata);
    if ((rdata & mask) !== (value & mask)) fail($sformatf("register %h reads %h, expected %h", addr, rdata, value));
  endtask

  // Poll STATUS until the given bits are clear
  task automatic wait_status_clear(bit [31:0] bits, int limit = 200);
    bit [31:0] rdata;
    for (int i = 0; i < limit; i++) begin
      ahb_read(REG_STATUS, rdata);
      if ((rdata & bits) == 0) return;
    end
    fail($sformatf("STATUS bits %h never cleared", bits));
  endtask

  task automatic do_flush();
    ahb_write(REG_CMD, 32'h1);
    wait_status_clear(32'h2);
    model.flush();
  endtask

  typedef struct {
    bit [31:0] lines_filled;
    bit [31:0] second_passes;
    bit [31:0] repredecodes;
    bit [31:0] fetches;
    bit [31:0] parity_errors;
    bit [31:0] carry_hits;
    bit [31:0] parity_info;
  } snapshot_t;

  task automatic do_snapshot(output snapshot_t s);
    ahb_write(REG_CMD, 32'h2);
    wait_status_clear(32'h4);
    ahb_read(REG_LINES_FILLED, s.lines_filled);
    ahb_read(REG_SECOND_PASSES, s.second_passes);
    ahb_read(REG_REPREDECODES, s.repredecodes);
    ahb_read(REG_FETCHES, s.fetches);
    ahb_read(REG_PARITY_ERRORS, s.parity_errors);
    ahb_read(REG_CARRY_HITS, s.carry_hits);
    ahb_read(REG_PARITY_INFO, s.parity_info);
  endtask

  // A queued re-predecode that a later write dropped may have run already, and a few
  // directed cases leave the order of work open
  function automatic bit near(bit [31:0] seen, int unsigned expected);
    return longint'(seen) >= longint'(expected) - counter_slack && longint'(seen) <= longint'(expected) + model.dropped + counter_slack;
  endfunction

  // Counters after quiet traffic: level 0 lines and fetches, 1 adds re-predecodes, 2 all
  task automatic check_counters(int level);
    snapshot_t s;
    do_snapshot(s);
    if (s.lines_filled != model.lines_filled) fail($sformatf("LINES_FILLED %0d, expected %0d", s.lines_filled, model.lines_filled));
    if (s.fetches != fetches_accepted) fail($sformatf("FETCHES %0d, expected %0d", s.fetches, fetches_accepted));
    if (s.parity_errors != 0 || s.parity_info[31]) fail($sformatf("parity errors counted: %0d, info %h", s.parity_errors, s.parity_info));
    if (level >= 1 && !near(s.repredecodes, model.repredecodes)) begin
      fail($sformatf("REPREDECODES %0d, expected %0d (%0d dropped from the queue, %0d more uncertain)", s.repredecodes,
                     model.repredecodes, model.dropped, counter_slack));
    end
    if (level >= 2) begin
      if (!near(s.second_passes, model.second_passes)) fail($sformatf("SECOND_PASSES %0d, expected %0d", s.second_passes, model.second_passes));
      if (!near(s.carry_hits, model.carry_hits)) fail($sformatf("CARRY_HITS %0d, expected %0d", s.carry_hits, model.carry_hits));
    end else begin
      note($sformatf("counters: second passes %0d (model %0d), re-predecodes %0d (model %0d), carry hits %0d (model %0d)",
                     s.second_passes, model.second_passes, s.repredecodes, model.repredecodes, s.carry_hits, model.carry_hits));
    end
  endtask

  // Resets, asserted between edges

  task automatic core_reset(int cycles = CORE_RESET_CYCLES);
    #0.37;
    core_rst_n = 1'b0;
    #0.01;
    if (core_ready_checks && (fill_ready !== 1'b0 || inv_ready !== 1'b0 || fetch_req_ready !== 1'b0)) begin
      fail("a ready output did not fall with the core reset port");
    end
    repeat (cycles) @(posedge core_clk);
    #0.41;
    core_rst_n = 1'b1;
  endtask

  task automatic fabric_reset(int cycles = FABRIC_RESET_CYCLES);
    #0.53;
    fabric_rst_n = 1'b0;
    repeat (cycles) @(posedge fabric_clk);
    #0.61;
    fabric_rst_n = 1'b1;
    // The slave stays in reset until its synchronizer releases
    repeat (3) @(posedge fabric_clk);
    #0.1;
  endtask

  task automatic both_resets();
    fork
      core_reset();
      fabric_reset();
    join
  endtask

  // Data helpers

  function automatic bit [45:0] fresh_addr(int lines = 1);
    bit [45:0] a = next_fresh_addr;
    next_fresh_addr += 46'(lines + 16);
    return a;
  endfunction

  function automatic bit [8:0] fresh_slot();
    bit [8:0] s = 9'(next_fresh_slot);
    next_fresh_slot = (next_fresh_slot + 37) % 512;
    return s;
  endfunction

  function automatic bit [511:0] nop_line();
    return {64{8'h90}};
  endfunction

  function automatic bit [511:0] put(bit [511:0] line, int pos, bytes_t b);
    foreach (b[i]) if (pos + i < 64) line[8*(pos + i) +: 8] = b[i];
    return line;
  endfunction

  // Passes of an origin at a run of prefixes followed by a non-prefix. A pass takes up to
  // PREFIX_BYTES of them, and the origin ends once it has consumed 15 bytes.
  function automatic int prefix_run_passes(int prefixes);
    int passes = 0;
    int consumed = 0;
    do begin
      int taken = prefixes < PREFIX_BYTES ? prefixes : PREFIX_BYTES;
      if (taken > 15 - consumed) taken = 15 - consumed;
      prefixes -= taken;
      consumed += taken;
      passes++;
    end while (prefixes > 0 && consumed < 15);
    return passes;
  endfunction

  // Fetch a half and compare one start bit and, for a start, the class
  task automatic expect_start(bit [8:0] slot, int pos, bit start, string what, int cls = -1);
    response_t r;
    fetch_now(slot, pos >= 32, r);
    if (r.mark_valid[(pos % 32) / 8] !== 1'b1) begin
      fail($sformatf("%s: slice %0d of slot %0d has mark-valid clear", what, pos / 8, slot));
    end else if (r.marks[4 * (pos % 32)] !== start) begin
      fail($sformatf("%s: start of byte %0d in slot %0d is %b, expected %b", what, pos, slot, r.marks[4 * (pos % 32)], start));
    end else if (cls >= 0 && r.marks[4 * (pos % 32) + 1 +: 2] != 2'(cls)) begin
      fail($sformatf("%s: class of byte %0d in slot %0d is %0d, expected %0d", what, pos, slot,
                     r.marks[4 * (pos % 32) + 1 +: 2], cls));
    end
  endtask

  task automatic expect_mark_valid(bit [8:0] slot, bit [7:0] valid, string what);
    response_t r0;
    response_t r1;
    fetch_now(slot, 1'b0, r0);
    fetch_now(slot, 1'b1, r1);
    if ({r1.mark_valid, r0.mark_valid} !== valid) begin
      fail($sformatf("%s: mark-valid of slot %0d is %b, expected %b", what, slot, {r1.mark_valid, r0.mark_valid}, valid));
    end
  endtask

  // Instruction stream cut into lines, with its instruction starts
  task automatic make_stream(int lines, bit [1:0] mode, output bit [511:0] data [$], output bit [63:0] starts [$],
                             input bit lengths_only = 1'b0);
    bit [7:0] stream [$];
    bit is_start [$];
    bytes_t insn;
    while (stream.size() < 64 * lines) begin
      insn = lengths_only ? of_length(1 + pick(15), mode) : instruction(mode);
      foreach (insn[i]) begin
        stream.push_back(insn[i]);
        is_start.push_back(i == 0);
      end
    end
    data.delete();
    starts.delete();
    for (int l = 0; l < lines; l++) begin
      bit [511:0] d;
      bit [63:0] s;
      for (int i = 0; i < 64; i++) begin
        d[8*i +: 8] = stream[64*l + i];
        s[i] = is_start[64*l + i];
      end
      data.push_back(d);
      starts.push_back(s);
    end
  endtask

  // Background traffic

  task automatic fetch_background(int percent);
    int id;
    while (background_fetch) begin
      if (fetch_pool.size() > 0 && pick(100) < percent) begin
        send_fetch(fetch_pool[pick(fetch_pool.size())], 1'(pick(2)), id);
      end else begin
        core_cycles(1);
      end
    end
  endtask

  task automatic ahb_background();
    bit [31:0] rdata;
    bit error;
    while (background_ahb) begin
      case (pick(6))
        0: begin
          ahb_read(REG_ID, rdata);
          if (rdata !== ID_VALUE) fail($sformatf("ID reads %h", rdata));
        end
        1: begin
          ahb_read(REG_CTRL, rdata);
          if (rdata[1:0] !== 2'b11) fail($sformatf("CTRL reads %h", rdata));
        end
        2: ahb_write(REG_CTRL, 32'h3);
        3: begin
          ahb_access(1'b0, REG_ID, 32'd0, 3'd1, rdata, error);
          if (!error) fail("halfword read gave OKAY");
        end
        4: begin
          ahb_read(12'h0F0, rdata);
          if (rdata !== 32'd0) fail($sformatf("unmapped offset reads %h", rdata));
        end
        default: ahb_read(REG_STATUS, rdata);
      endcase
    end
  endtask

  // Runs

  // Every one-byte and two-byte opcode at an instruction start, with ModRM, SIB and
  // prefix bytes rotating so that group encodings and every displacement form show up
  task automatic sweep_opcodes(bit [1:0] mode);
    bit [7:0] stream [$];
    bit [7:0] modrms [6] = '{8'h44, 8'h05, 8'hC1, 8'h94, 8'h0C, 8'h86};
    bit [45:0] a;
    int lines;
    for (int code = 0; code < 768; code++) begin
      bit [7:0] insn [];
      int n = 0;
      run_t r;
      insn = new[16];
      if (code % 5 == 4) insn[n++] = code % 3 == 0 ? 8'h66 : mode == 2'd2 ? 8'h48 : 8'h67;
      if (code >= 256) insn[n++] = 8'h0F;
      if (code >= 512) insn[n++] = code % 2 ? 8'h38 : 8'h3A;
      insn[n++] = 8'(code);
      insn[n++] = modrms[(code / 7) % 6] ^ 8'(((code / 3) % 8) << 3);
      insn[n++] = 8'h25;
      while (n < 16) insn[n++] = 8'(8'h11 * n);
      r = decode_bytes(insn, mode);
      for (int i = 0; i < int'(r.len); i++) stream.push_back(insn[i]);
    end
    lines = (stream.size() + 63) / 64;
    while (stream.size() < 64 * lines) stream.push_back(8'h90);
    a = fresh_addr(lines);
    for (int l = 0; l < lines; l++) begin
      bit [511:0] d;
      for (int i = 0; i < 64; i++) d[8*i +: 8] = stream[64*l + i];
      send_line(fresh_slot(), a + 46'(l), mode, d, l % 4 == 3 ? 2 : 0);
    end
    settle(60);
  endtask

  // Both halves of every slot in check_queue, fetched behind the fills that put them there
  bit [8:0] check_queue [$];
  bit check_worker_on = 1'b0;

  task automatic check_worker();
    int id;
    while (check_worker_on || check_queue.size() > 0) begin
      if (check_queue.size() > 0) begin
        bit [8:0] slot = check_queue.pop_front();
        send_fetch(slot, 1'b0, id);
        send_fetch(slot, 1'b1, id);
      end else begin
        core_cycles(1);
      end
    end
  endtask

  // First instruction of an opcode with a rotating ModRM and SIB, cut to its length
  function automatic bytes_t code_insn(int code, bit [1:0] mode, int variant);
    bit [7:0] modrms [6] = '{8'h44, 8'h05, 8'hC1, 8'h94, 8'h0C, 8'h86};
    bit [7:0] raw [];
    bytes_t b;
    int n = 0;
    run_t r;
    raw = new[16];
    if (variant == 1) raw[n++] = 8'h66;
    if (variant == 2) raw[n++] = mode == 2'd2 ? 8'h48 : 8'h67;
    if (code >= 256) raw[n++] = 8'h0F;
    if (code >= 512) raw[n++] = code % 2 ? 8'h38 : 8'h3A;
    raw[n++] = 8'(code);
    raw[n++] = modrms[(code / 7 + variant) % 6] ^ 8'(((code / 3) % 8) << 3);
    raw[n++] = 8'h25;
    while (n < 16) raw[n++] = 8'(8'h11 * n);
    r = decode_bytes(raw, mode);
    for (int i = 0; i < int'(r.len); i++) b.push_back(raw[i]);
    return b;
  endfunction

  function automatic bytes_t cut(bytes_t raw, bit [1:0] mode);
    bit [7:0] window [];
    bytes_t b;
    run_t r;
    window = new[16];
    foreach (window[i]) window[i] = i < raw.size() ? raw[i] : 8'(8'h11 * i);
    r = decode_bytes(window, mode);
    for (int i = 0; i < int'(r.len); i++) b.push_back(window[i]);
    return b;
  endfunction

  // NOPs up to a pad, then the instruction over and over, so that over all pads it starts at every
  // byte of the line. A pair is sent back to back, so the second line is the paired successor.
  task automatic sweep_insn(bytes_t insn, bit [1:0] mode, bit pair);
    int len = insn.size();
    for (int pad = 0; pad < len; pad++) begin
      bit [1023:0] stream;
      bit [45:0] a = fresh_addr(2);
      bit [8:0] first = fresh_slot();
      for (int i = 0; i < 128; i++) stream[8*i +: 8] = i < pad ? 8'h90 : insn[(i - pad) % len];
      send_line(first, a, mode, stream[511:0]);
      check_queue.push_back(first);
      if (pair) begin
        bit [8:0] second = fresh_slot();
        send_line(second, a + 46'd1, mode, stream[1023:512]);
        check_queue.push_back(second);
      end
    end
  endtask

  // Every opcode and prefix run at every byte of a line, in every mode, alone and with its successor
  task automatic sweep_positions();
    bit [7:0] legacy [11] = '{8'h66, 8'h2E, 8'hF3, 8'h67, 8'h3E, 8'h26, 8'h64, 8'h65, 8'hF0, 8'hF2, 8'h36};
    bit [7:0] rex [3] = '{8'h48, 8'h4F, 8'h41};
    check_worker_on = 1'b1;
    fork
      check_worker();
    join_none
    for (int m = 0; m < 3; m++) begin
      bit [1:0] mode = 2'(2 - m);
      for (int code = 0; code < 516; code++) begin
        sweep_insn(code_insn(code, mode, 0), mode, code % 3 == 0);
        if (code < 256) sweep_insn(code_insn(code, mode, 1 + code % 2), mode, code % 3 == 1);
      end
      for (int n = 1; n <= 9; n++) begin
        for (int pair = 0; pair < 2; pair++) begin
          bytes_t raw;
          for (int i = 0; i < n; i++) raw.push_back(legacy[(n + i + 3 * pair) % 11]);
          raw.push_back(8'h8B);
          raw.push_back(8'h44);
          raw.push_back(8'h88);
          raw.push_back(8'h10);
          sweep_insn(cut(raw, mode), mode, 1'(pair));
        end
      end
      // 40 to 4F after legacy prefixes: REX in 64-bit code, an opcode otherwise
      for (int k = 0; k <= 4; k++) begin
        foreach (rex[x]) begin
          bytes_t raw;
          for (int i = 0; i < k; i++) raw.push_back(legacy[(k + i) % 11]);
          raw.push_back(rex[x]);
          raw.push_back(8'hB8);
          for (int i = 1; i <= 8; i++) raw.push_back(8'(i));
          sweep_insn(cut(raw, mode), mode, 1'((k + x) % 2));
        end
      end
    end
    check_worker_on = 1'b0;
    wait (check_queue.size() == 0);
    core_cycles(60);
  endtask

  // Fetches of slots whose re-predecodes are queued. A line ending in a five-byte instruction at
  // byte 61 changes the carry into its successor's resident slot from offset 0 to 2. A fetch
  // accepted once that slot has been queued must return the new marks. The slot is queued at the
  // carry table update, in cycle 9 after beat 0 (design plan, Pipelines). Fetches are compared from
  // cycle first_cycle on: 9 in the run queued_fetch, 14 in the run carry, which leaves out fetches
  // that the current RTL releases when the re-predecode starts its read.
  task automatic requeue_fetches(int first_cycle);
    for (int burst = 0; burst < (first_cycle < 14 ? 8 : 4); burst++) begin
      bit [45:0] base [3];
      bit [8:0] target [3];
      longint queued [3];
      int ids [$];
      longint stamps [$];
      int which [$];
      bit halves [$];
      bit done = 1'b0;
      for (int i = 0; i < 3; i++) begin
        base[i] = fresh_addr(2);
        target[i] = fresh_slot();
        queued[i] = 64'h7FFF_FFFF_FFFF_FFFF;
        send_line(target[i], base[i] + 46'd1, 2'd2, nop_line());
      end
      settle(40);
      fork
        begin
          if (burst % 2 == 1) core_cycles(1);
          for (int i = 0; i < 3; i++) begin
            send_line(fresh_slot(), base[i], 2'd2, put(nop_line(), 61, '{8'hB8, 8'h01, 8'h02, 8'h03, 8'h04}));
            queued[i] = beat0_stamp + first_cycle;
            if (burst >= 2) core_cycles(burst);
          end
          core_cycles(40);
          done = 1'b1;
        end
        begin
          int k = 0;
          while (!done) begin
            int id;
            // Only half 0 holds the bytes whose marks change, so the sharper run fetches it alone
            bit half = first_cycle < 14 ? 1'b0 : 1'(k / 3 % 2);
            send_fetch(target[k % 3], half, id);
            ids.push_back(id);
            stamps.push_back(cyc);
            which.push_back(k % 3);
            halves.push_back(half);
            k++;
          end
        end
      join
      settle(60);

      foreach (ids[j]) begin
        response_t r;
        string msg;
        wait_response(ids[j], r);
        if (stamps[j] < queued[which[j]]) continue;
        msg = check_fetch(model.latest(target[which[j]]), halves[j], r.data, r.marks, r.mark_valid, r.parity_error, 1'b1);
        if (msg != "") begin
          fail($sformatf("fetch of slot %0d accepted in cycle %0d after beat 0 of the line that queued its re-predecode: %s",
                         target[which[j]], stamps[j] - queued[which[j]] + first_cycle, msg));
        end
      end
    end
  endtask

  // A store between fills of its slot, with other lines between them so that the fills of the
  // slot sit at several places in the pipeline. The newest fill decides: the same line address
  // merges the store, another one discards it. The third fill comes while the store still waits
  // for the second, and a refill of the same line brings the same bytes.
  task automatic store_fill_ages();
    for (int t = 0; t < 64; t++) begin
      bit [8:0] slot = fresh_slot();
      bit [45:0] a1 = fresh_addr();
      bit [45:0] a2 = fresh_addr();
      bit [45:0] a3 = t % 3 == 0 ? a2 : fresh_addr();
      int lead = t % 4;
      int middle = (t / 4) % 4;
      int trail = (t / 16) % (4 - middle);
      bit [511:0] line = {16{$urandom}};
      response_t r;
      send_line(slot, a1, 2'd2, {16{$urandom}});
      repeat (lead) send_line(fresh_slot(), fresh_addr(), 2'd2, nop_line());
      send_line(slot, a2, 2'd2, line);
      repeat (middle) send_line(fresh_slot(), fresh_addr(), 2'd2, nop_line());
      fork
        send_store(slot, a2, 3'(pick(8)), 8'($urandom) | 8'h01, {$urandom, $urandom}, 2'd2);
        begin
          repeat (trail) send_line(fresh_slot(), fresh_addr(), 2'd2, nop_line());
          if (t % 3 == 0) send_line(slot, a3, 2'd2, line);
          if (t % 3 == 2) send_line(slot, a3, 2'd2, {16{$urandom}});
        end
      join
      settle(40);
      fetch_now(slot, 1'b0, r);
      fetch_now(slot, 1'b1, r);
    end
  endtask

  // A line with an extra pass delays the lines behind it by five cycles, and they wait in their
  // in-flight entries. The resolver then takes one line a cycle, twice the fill rate, so a line six
  // behind it is written on schedule again. A fetch of that line presented right after its beat 1 is
  // held until the write has landed, and must be answered as early as in the same stream without
  // the extra pass. The line carries PREFIX_BYTES + 2 prefixes, which take exactly one extra pass at
  // every value, because a second one delays the stream by more than the spare entries absorb.
  task automatic resolver_catch_up();
    int reference;
    for (int extra = 0; extra <= 1; extra++) begin
      bit [45:0] a = fresh_addr(8);
      bit [8:0] last;
      longint first_beat;
      response_t r;
      int id;
      int latency;
      bytes_t b;
      repeat (extra * PREFIX_BYTES + 2) b.push_back(8'h66);
      b.push_back(8'h90);
      if (prefix_run_passes(b.size() - 1) != extra + 1) begin
        fail($sformatf("catch-up line with %0d prefixes takes %0d passes, expected %0d", b.size() - 1,
                       prefix_run_passes(b.size() - 1), extra + 1));
      end
      send_line(fresh_slot(), a, 2'd2, put(nop_line(), 0, b));
      for (int l = 1; l <= 6; l++) begin
        last = fresh_slot();
        send_line(last, a + 46'(l), 2'd2, nop_line());
      end
      first_beat = beat0_stamp;
      send_fetch(last, 1'b0, id);
      wait_response(id, r);
      latency = int'(cyc - first_beat);
      if (extra == 0) reference = latency;
      else if (latency > reference) begin
        fail($sformatf("line six behind a line with an extra pass answered %0d cycles after its beat 0, %0d without it",
                       latency, reference));
      end
      note($sformatf("line six behind a line with %0d prefixes answered %0d cycles after its beat 0", b.size() - 1,
                     latency));
      settle(30);
    end
  endtask

  task automatic run_workload();
    int lines_per_stream = 24;
    int streams = 20;
    bit [511:0] data [$];
    bit [63:0] starts [$];
    bit [511:0] all_data [$];
    bit [63:0] all_starts [$];
    bit [8:0] all_slots [$];
    bit [45:0] all_addr [$];
    bit [1:0] all_mode [$];
    real per_line;
    int mismatches = 0;

    background_fetch = 1'b1;
    fork
      fetch_background(60);
    join_none
    for (int s = 0; s < streams; s++) begin
      bit [1:0] mode = s % 3 == 2 ? 2'd1 : 2'd2;
      bit [45:0] addr = fresh_addr(lines_per_stream);
      make_stream(lines_per_stream, mode, data, starts);
      for (int l = 0; l < lines_per_stream; l++) begin
        all_data.push_back(data[l]);
        all_starts.push_back(starts[l]);
        all_slots.push_back(9'(all_slots.size() % 512));
        all_addr.push_back(addr + 46'(l));
        all_mode.push_back(mode);
      end
    end

    // Every beat back to back
    for (int i = 0; i < all_data.size(); i++) begin
      send_line(all_slots[i], all_addr[i], all_mode[i], all_data[i]);
      fetch_pool.push_back(all_slots[i]);
      if (fetch_pool.size() > 24) void'(fetch_pool.pop_front());
    end
    per_line = real'(last_beat_cyc - first_beat_cyc + 1) / real'(lines_accepted);
    $display("workload: fill_ready low for %0d cycles while a beat was offered", fill_stalls);
    background_fetch = 1'b0;
    core_cycles(200);

    // The model's starts must agree with the generator's instruction boundaries
    for (int i = 0; i < all_slots.size(); i++) begin
      version_t v = model.latest(all_slots[i]);
      bit [63:0] got;
      for (int p = 0; p < 64; p++) got[p] = v.marks[4*p];
      if (i > 0 && i % lines_per_stream != 0 && got != all_starts[i] && mismatches < 3) begin
        mismatches++;
        fail($sformatf("model self-check: line %0d starts %h, generator %h", i, got, all_starts[i]));
      end
    end
    if (model.inconsistencies != 0) note($sformatf("%0d lines with pass results unlike sequential decoding", model.inconsistencies));

    check_all_slots();
    check_counters(2);
    $display("FIGURE fill_cycles_per_line %0.3f", per_line);

    // Rarer code, stores and refills after the measured part
    for (int m = 0; m < 3; m++) sweep_opcodes(2'(2 - m));
    begin
      bit [8:0] slot = fresh_slot();
      bit [45:0] a = fresh_addr();
      send_line(slot, a, 2'd2, nop_line());
      fork
        fetch_stream(slot, 30);
        begin
          core_cycles(4);
          send_store(slot, a, 3'd5, 8'h3C, {$urandom, $urandom}, 2'd2);
          core_cycles(4);
          send_line(slot, fresh_addr(), 2'd1, {16{$urandom}});
        end
      join
      // The store is discarded when it still waits for the first fill, else overwritten
      counter_slack++;
    end
    run_slot_cases();
    resolver_catch_up();
    check_all_slots();
    check_counters(2);
    $display("workload: %0d lines, %0d with a second pass, %0d fetches checked (%0d with marks)", lines_accepted,
             model.second_passes, fetch_checked, fetch_marks_checked);
  endtask

  // Random traffic. Fills, stores and refills are separated by quiet periods wherever the
  // order of re-predecodes against later lines is left to the implementation.
  task automatic run_random();
    bit [45:0] pool [$];
    bit [45:0] base0 = fresh_addr(8);
    bit [45:0] base1 = fresh_addr(8);
    bit [8:0] slot_of [bit [45:0]];
    int iterations = 200;
    for (int i = 0; i < 6; i++) begin
      pool.push_back(base0 + 46'(i));
      pool.push_back(base1 + 46'(i));
    end
    background_fetch = 1'b1;
    background_ahb = 1'b1;
    fork
      fetch_background(40);
      ahb_background();
    join_none
    for (int it = 0; it < iterations; it++) begin
      case (pick(4))
        0, 1: begin
          // Burst of lines, sequential runs or scattered, random gaps
          int n = 1 + pick(6);
          bit [1:0] mode = pick(4) == 0 ? 2'd1 : pick(8) == 0 ? 2'd0 : 2'd2;
          bit [45:0] addr = pool[pick(pool.size())];
          for (int k = 0; k < n; k++) begin
            bit [511:0] d;
            bit [8:0] slot;
            bytes_t insn;
            bit [7:0] raw [$];
            if (pick(3) == 0) addr = pool[pick(pool.size())];
            else addr = addr + 46'd1;
            if (slot_of.exists(addr) || !(addr >= base0 && addr < base0 + 6 || addr >= base1 && addr < base1 + 6)) continue;
            slot = fresh_slot();
            if (used_slots.exists(slot)) continue;
            for (int i = 0; i < 64; i++) d[8*i +: 8] = 8'h90;
            if (pick(2) == 0) begin
              for (int i = 0; i < 64; i++) d[8*i +: 8] = 8'($urandom);
            end else begin
              while (raw.size() < 64) begin
                insn = pick(3) == 0 ? of_length(1 + pick(15), mode) : instruction(mode);
                foreach (insn[i]) raw.push_back(insn[i]);
              end
              for (int i = 0; i < 64; i++) d[8*i +: 8] = raw[i];
            end
            send_line(slot, addr, mode, d, pick(4) == 0 ? pick(3) : 0);
            slot_of[addr] = slot;
            fetch_pool.push_back(slot);
            if (pick(3) == 0) core_cycles(pick(4));
            if (model.requeue.size() > 0) break;
          end
          core_cycles(2);
          if (model.requeue.size() > 0 || pick(4) == 0) settle();
        end
        2: begin
          // Store to a resident line, away from the bytes before its first start
          bit [45:0] addrs [$];
          bit [45:0] a;
          bit [8:0] slot;
          bit [2:0] chunk;
          bit [7:0] be;
          version_t v;
          foreach (slot_of[k]) addrs.push_back(k);
          if (addrs.size() == 0) continue;
          // Lines that need several passes stay in flight for long, and a fetch held across
          // a fill and a store of one slot is the fetch run's case, so let the fills land first
          core_cycles(cyc - last_fill_cyc < 120 ? 120 : 4);
          a = addrs[pick(addrs.size())];
          slot = slot_of[a];
          v = model.latest(slot);
          if (!v.known || v.addr != a || !v.mark_valid[0] || !v.mark_valid[1]) continue;
          chunk = 3'(2 + pick(6));
          be = 8'($urandom) | 8'h01;
          if (model.store_untrusted(slot, chunk, be)) continue;
          send_store(slot, a, chunk, be, {$urandom, $urandom}, v.mode);
          // A second store once the first has landed, for the same reason
          if (pick(2) == 0) begin
            chunk = 3'(2 + pick(6));
            be = 8'($urandom) | 8'h80;
            core_cycles(120);
            if (!model.store_untrusted(slot, chunk, be)) send_store(slot, a, chunk, be, {$urandom, $urandom}, v.mode);
          end
          settle();
        end
        default: begin
          // Refill of a resident slot with another line of the pool
          bit [45:0] addrs [$];
          bit [45:0] old;
          bit [45:0] addr;
          bit [8:0] slot;
          foreach (slot_of[k]) addrs.push_back(k);
          addr = pool[pick(pool.size())];
          if (addrs.size() == 0) continue;
          // The tag side drops a resident line now and then, so that bursts find free addresses
          if (slot_of.exists(addr)) begin
            slot_of.delete(addr);
            continue;
          end
          settle(60);
          old = addrs[pick(addrs.size())];
          slot = slot_of[old];
          slot_of.delete(old);
          send_line(slot, addr, model.latest(slot).mode, {16{$urandom}});
          slot_of[addr] = slot;
          core_cycles(2);
          settle();
        end
      endcase
    end
    background_fetch = 1'b0;
    background_ahb = 1'b0;
    settle(200);
    check_all_slots();
    core_cycles(50);
    check_counters(0);
    $display("random: %0d lines, %0d stores, %0d fetches checked (%0d with marks), %0d carry table entries", lines_accepted,
             stores_accepted, fetch_checked, fetch_marks_checked, model.entry_count());
  endtask

  // One fetch of the slot per cycle where the interlocks allow, both halves in turn
  task automatic fetch_stream(bit [8:0] slot, int count);
    int id;
    for (int i = 0; i < count; i++) send_fetch(slot, 1'(i % 2), id);
  endtask

  task automatic run_fetch();
    response_t r;
    int id;
    int ids [$];
    bit [8:0] slot = 9'd20;
    bit [45:0] addr = fresh_addr();
    bit [511:0] old_data = {16{$urandom}};
    bit [511:0] new_data = {16{$urandom}};
    int quiet_latency = 0;

    // Latency without contention, single and back to back
    send_line(9'd10, fresh_addr(), 2'd2, nop_line());
    send_line(9'd11, fresh_addr(), 2'd2, {16{$urandom}});
    send_line(slot, addr, 2'd2, old_data);
    core_cycles(100);
    for (int h = 0; h < 2; h++) begin
      fetch_now(9'd10, 1'(h), r);
      if (r.latency > quiet_latency) quiet_latency = r.latency;
      if (r.latency != 5) fail($sformatf("fetch latency %0d cycles, expected 5", r.latency));
    end
    fetch_req_valid = 1'b1;
    for (int i = 0; i < 16; i++) begin
      fetch_req_slot = 9'(10 + i % 2);
      fetch_req_half = 1'(i / 2);
      ids.push_back(fetch_id);
      @(posedge core_clk);
      if (fetch_req_ready !== 1'b1) fail("fetch_req_ready fell in back-to-back requests without contention");
      #0.1;
    end
    fetch_req_valid = 1'b0;
    foreach (ids[i]) begin
      wait_response(ids[i], r);
      if (r.latency > quiet_latency) quiet_latency = r.latency;
      if (r.latency != 5) fail($sformatf("back-to-back fetch %0d: latency %0d, expected 5", i, r.latency));
    end

    // Fetches of the slot in every cycle around a fill of it (DR3). Beat 0 waits until
    // the earlier fetches are answered, and the later ones are held behind the fill.
    fork
      begin
        core_cycles(6);
        send_line(slot, fresh_addr(), 2'd2, new_data);
      end
      fetch_stream(slot, 40);
    join
    core_cycles(60);

    // The same around a store to it, which may meet fetches outstanding
    fork
      begin
        core_cycles(3);
        send_store(slot, model.latest(slot).addr, 3'd3, 8'hF0, {$urandom, $urandom}, 2'd2);
      end
      fetch_stream(slot, 40);
    join
    settle(60);

    // A fetch held behind a fill while a store to the new line arrives: either the
    // fill alone or the fill with the store is right
    for (int variant = 0; variant < 3; variant++) begin
      bit [45:0] a = fresh_addr();
      send_line(slot, a, 2'd2, {16{$urandom}});
      fork
        fetch_stream(slot, 12);
        begin
          core_cycles(variant);
          send_store(slot, a, 3'(variant + 1), 8'hFF, {$urandom, $urandom}, 2'd2);
        end
      join
      settle(40);
    end

    // Two fills of the slot, fetched between and after
    send_line(slot, fresh_addr(), 2'd1, {16{$urandom}});
    send_fetch(slot, 1'b0, id);
    send_line(slot, fresh_addr(), 2'd1, {16{$urandom}});
    send_fetch(slot, 1'b1, id);
    wait_response(id, r);
    settle(60);
    fetch_now(slot, 1'b0, r);
    if (r.latency > quiet_latency) quiet_latency = r.latency;
    if (r.latency != 5) fail($sformatf("fetch latency %0d after the writes, expected 5", r.latency));
    $display("FIGURE fetch_latency_cycles %0d", quiet_latency);
    check_all_slots();
    check_counters(2);
  endtask

  task automatic run_decode();
    bit [511:0] data [$];
    bit [63:0] starts [$];
    bit [511:0] line;
    bit [8:0] s0;
    bit [8:0] s1;
    bit [45:0] a;

    // Every length at every position: runs of one length L after a pad of o bytes, for every o
    // below L, over two lines, back to back in 64-bit code and with a gap in 32-bit code
    for (int m = 0; m < 2; m++) begin
      bit [1:0] mode = m == 0 ? 2'd2 : 2'd1;
      for (int len = 1; len <= 15; len++) begin
        for (int pad = 0; pad < len; pad++) begin
          bit [7:0] stream [$];
          bytes_t insn;
          bit [1023:0] pair;
          for (int i = 0; i < pad; i++) stream.push_back(8'h90);
          while (stream.size() < 128) begin
            insn = of_length(len, mode);
            foreach (insn[i]) stream.push_back(insn[i]);
          end
          for (int i = 0; i < 128; i++) pair[8*i +: 8] = stream[i];
          a = fresh_addr(2);
          send_line(fresh_slot(), a, mode, pair[511:0]);
          if (m == 1) core_cycles(2);
          send_line(fresh_slot(), a + 46'd1, mode, pair[1023:512]);
        end
        core_cycles(20);
      end
      settle(60);
      check_all_slots();
    end

    // Streams of random lengths in three orders and three modes
    for (int order = 0; order < 3; order++) begin
      for (int m = 0; m < 3; m++) begin
        bit [1:0] mode = m == 0 ? 2'd2 : m == 1 ? 2'd1 : 2'd0;
        make_stream(12, mode, data, starts, 1'b1);
        a = fresh_addr(12);
        if (order == 0) begin
          for (int l = 0; l < 12; l++) send_line(fresh_slot(), a + 46'(l), mode, data[l]);
        end else if (order == 1) begin
          for (int l = 0; l < 12; l++) begin
            send_line(fresh_slot(), a + 46'(l), mode, data[l], l % 2);
            core_cycles(1 + l % 3);
          end
        end else begin
          // Successor first, then its predecessor
          for (int l = 0; l < 12; l += 2) begin
            bit [8:0] later = fresh_slot();
            send_line(fresh_slot(), a + 46'(l + 1), mode, data[l + 1]);
            core_cycles(30);
            send_line(later, a + 46'(l), mode, data[l]);
            settle(60);
          end
        end
        settle(60);
      end
    end
    for (int m = 0; m < 3; m++) sweep_opcodes(2'(m));
    check_all_slots();

    // DR6 case A: a 15-byte NOP at byte 15
    line = put(nop_line(), 15, '{8'h66, 8'h66, 8'h66, 8'h66, 8'h66, 8'h66, 8'h2E, 8'h0F, 8'h1F, 8'h84, 8'h00, 8'h00,
                                8'h00, 8'h00, 8'h00});
    s0 = fresh_slot();
    send_line(s0, fresh_addr(), 2'd2, line);
    core_cycles(60);
    expect_start(s0, 15, 1'b1, "15-byte NOP at 15", 1);
    expect_start(s0, 21, 1'b0, "inside the 15-byte NOP");
    expect_start(s0, 30, 1'b1, "after the 15-byte NOP");

    // Prefix runs of 0 to 14 bytes at several positions, in both 64-bit and 32-bit code
    for (int n = 0; n <= 14; n++) begin
      for (int m = 0; m < 2; m++) begin
        bit [7:0] pfx [8] = '{8'h66, 8'h2E, 8'h3E, 8'hF3, 8'h26, 8'h64, 8'h67, 8'hF0};
        bytes_t insn;
        int pos = (n * 7 + m * 20) % 40;
        int len = n + 2 > 15 ? 15 : n + 2;
        for (int i = 0; i < n; i++) insn.push_back(m == 0 && i % 3 == 2 ? 8'h48 : pfx[(i * 5 + n) % 8]);
        insn.push_back(8'h8B);
        insn.push_back(8'hC0);
        insn.push_back(8'h90);
        line = put(nop_line(), pos, insn);
        s0 = fresh_slot();
        send_line(s0, fresh_addr(), m == 0 ? 2'd2 : 2'd1, line);
        core_cycles(80);
        expect_start(s0, pos, 1'b1, $sformatf("%0d prefixes", n), n + 2 > 15 ? 3 : 0);
        expect_start(s0, pos + len, 1'b1, $sformatf("after %0d prefixes", n));
      end
    end

    // DR6 case C in 32-bit code, inside a line and across its end
    line = put(nop_line(), 5, '{8'h66, 8'h2E, 8'h2E, 8'h2E, 8'h2E, 8'hB8, 8'h34, 8'h12});
    s0 = fresh_slot();
    send_line(s0, fresh_addr(), 2'd1, line);
    core_cycles(60);
    expect_start(s0, 13, 1'b1, "after 66 2E 2E 2E 2E B8 34 12");
    line = put(nop_line(), 60, '{8'h66, 8'h2E, 8'h2E, 8'h2E, 8'h2E, 8'hB8, 8'h34, 8'h12});
    for (int variant = 0; variant < 2; variant++) begin
      a = fresh_addr(2);
      s0 = fresh_slot();
      s1 = fresh_slot();
      send_line(s0, a, 2'd1, line);
      if (variant == 1) core_cycles(5);
      send_line(s1, a + 46'd1, 2'd1, put(nop_line(), 0, '{8'h2E, 8'hB8, 8'h34, 8'h12}));
      core_cycles(80);
      expect_start(s1, 4, 1'b1, "after a 66 2E 2E 2E 2E B8 34 12 across the line end");
      expect_start(s1, 2, 1'b0, "inside 66 2E 2E 2E 2E B8 34 12 across the line end");
    end

    // A 66 two bytes into an instruction at byte 2 of each slice. After two prefixes it sets the
    // operand size, and inside the immediate of B8 it must not.
    for (int m = 0; m < 3; m++) begin
      bit [1:0] mode = 2'(m);
      bit [511:0] immediate_line;
      bit [511:0] opsize_line;
      bit [8:0] s_immediate = fresh_slot();
      bit [8:0] s_opsize = fresh_slot();
      immediate_line = nop_line();
      opsize_line = nop_line();
      for (int k = 0; k < 8; k++) begin
        immediate_line = put(immediate_line, 8 * k + 2, '{8'hB8, 8'h90, 8'h66, 8'h90, 8'h90});
        opsize_line = put(opsize_line, 8 * k + 2, '{8'h2E, 8'h3E, 8'h66, 8'hB8, 8'h90, 8'h90});
      end
      send_line(s_immediate, fresh_addr(), mode, immediate_line);
      send_line(s_opsize, fresh_addr(), mode, opsize_line);
      core_cycles(80);

      // B8 takes imm16 in 16-bit code and imm32 otherwise, and 66 swaps the two
      expect_start(s_immediate, 2, 1'b1, $sformatf("B8 90 66 at byte 2, mode %0d", m));
      expect_start(s_immediate, 5, mode == 2'd0, $sformatf("byte 5 after B8 90 66 at byte 2, mode %0d", m));
      expect_start(s_immediate, 7, 1'b1, $sformatf("byte 7 after B8 90 66 at byte 2, mode %0d", m));
      expect_start(s_opsize, 2, 1'b1, $sformatf("2E 3E 66 B8 at byte 2, mode %0d", m));
      expect_start(s_opsize, 8, mode != 2'd0, $sformatf("byte 8 after 2E 3E 66 B8 at byte 2, mode %0d", m));
    end
    check_all_slots();

    // DR1: 48 8B at bytes 62 and 63, ModRM 45 and disp8 in the next line
    for (int variant = 0; variant < 3; variant++) begin
      a = fresh_addr(2);
      s0 = fresh_slot();
      s1 = fresh_slot();
      line = put(nop_line(), 62, '{8'h48, 8'h8B});
      send_line(s0, a, 2'd2, line);
      if (variant == 1) core_cycles(4);
      if (variant == 2) begin
        core_cycles(30);
        send_line(fresh_slot(), fresh_addr(), 2'd2, nop_line());
        core_cycles(30);
      end
      send_line(s1, a + 46'd1, 2'd2, put(nop_line(), 0, '{8'h45, 8'h10}));
      core_cycles(80);
      expect_start(s1, 2, 1'b1, $sformatf("DR1 variant %0d", variant));
      expect_start(s1, 0, 1'b0, $sformatf("DR1 variant %0d, byte 0", variant));
      expect_mark_valid(s0, variant == 0 ? 8'hFF : 8'h7F, $sformatf("DR1 variant %0d, first line", variant));
    end

    // Case 1: opcode 81 at byte 63, ModRM and imm32 in the next line
    for (int variant = 0; variant < 2; variant++) begin
      a = fresh_addr(2);
      s0 = fresh_slot();
      s1 = fresh_slot();
      send_line(s0, a, 2'd1, put(nop_line(), 63, '{8'h81}));
      core_cycles(4);
      if (variant == 1) begin
        send_line(fresh_slot(), fresh_addr(), 2'd1, nop_line());
        core_cycles(30);
      end
      send_line(s1, a + 46'd1, 2'd1, put(nop_line(), 0, '{8'hC0, 8'h01, 8'h00, 8'h00, 8'h00}));
      core_cycles(80);
      expect_start(s1, 5, 1'b1, $sformatf("case 1 variant %0d", variant));
      expect_start(s1, 0, 1'b0, $sformatf("case 1 variant %0d, byte 0", variant));
      expect_mark_valid(s0, 8'h7F, "case 1, first line");
    end

    // Case 4: 0F at byte 63, 84 and rel32 in the next line, then a store to the first line
    a = fresh_addr(2);
    s0 = fresh_slot();
    s1 = fresh_slot();
    send_line(s0, a, 2'd2, put(nop_line(), 63, '{8'h0F}));
    core_cycles(4);
    send_line(s1, a + 46'd1, 2'd2, put(nop_line(), 0, '{8'h84, 8'h00, 8'h00, 8'h00, 8'h00}));
    core_cycles(80);
    expect_start(s1, 5, 1'b1, "case 4, after the JZ");
    expect_mark_valid(s0, 8'h7F, "case 4, line with the 0F");
    send_store(s0, a, 3'd3, 8'h0F, 64'h0, 2'd2);
    settle(80);
    expect_mark_valid(s0, 8'h7F, "case 4, after a store");
    continuation_cases();
    sweep_positions();
    check_all_slots();
    check_counters(2);
  endtask

  // One instruction cut at the line end. The successor comes a few cycles later, so it is not paired
  // and takes the continuation either as the next line resolved or, with a line between, from the table.
  task automatic cross_case(bytes_t tail, bytes_t head, bit [1:0] mode, int first, bit between, string what,
                            bit [7:0] valid = 8'h7F);
    bit [45:0] a = fresh_addr(2);
    bit [8:0] s0 = fresh_slot();
    bit [8:0] s1 = fresh_slot();
    send_line(s0, a, mode, put(nop_line(), 64 - tail.size(), tail));
    core_cycles(3);
    if (between) send_line(fresh_slot(), fresh_addr(), mode, nop_line());
    send_line(s1, a + 46'd1, mode, put(nop_line(), 0, head));
    core_cycles(80);
    expect_start(s1, first, 1'b1, what);
    if (first > 0) expect_start(s1, first - 1, 1'b0, {what, ", byte before"});
    expect_mark_valid(s0, valid, {what, ", first line"});
  endtask

  // Prefix runs from bytes 50 to 55 to the line end. Each origin crosses after two or three passes, so
  // its crossing record comes from the extra passes, and the successor's 90 ends the instruction at
  // byte 1. With a run from byte 48 behind a B8 at 47, the line takes a fourth pass after the origin
  // at 52 has crossed, so that record is kept for a pass. The origin lies in slice 6, whose row must be
  // written with mark-valid clear as well as slice 7's.
  task automatic slice6_crossings();
    bytes_t tail;
    for (int from = 50; from <= 55; from++) begin
      tail.delete();
      repeat (64 - from) tail.push_back(8'h66);
      cross_case(tail, '{8'h90}, 2'd2, 1, 1'(from % 2), $sformatf("prefix run from byte %0d to the line end", from),
                 8'h3F);
    end
    tail.delete();
    tail.push_back(8'hB8);
    repeat (16) tail.push_back(8'h66);
    for (int between = 0; between < 2; between++) begin
      cross_case(tail, '{8'h90}, 2'd2, 1, 1'(between), "B8 at byte 47 and a prefix run to the line end",
                 8'h3F);
    end
  endtask

  // Continuations that resume after an escape, at a SIB or inside a prefix run, and prefix runs
  // that reach the line end from 15 or more bytes before it
  task automatic continuation_cases();
    bit [511:0] line;
    bit [45:0] a;
    bit [8:0] s0;
    bit [8:0] s1;
    bytes_t head;
    for (int between = 0; between < 2; between++) begin
      cross_case('{8'h0F, 8'h38}, '{8'h00, 8'hC0}, 2'd2, 2, 1'(between), "after 0F 38 at the line end");
      cross_case('{8'h0F, 8'h3A}, '{8'h0F, 8'hC1, 8'h08}, 2'd2, 3, 1'(between), "after 0F 3A at the line end");
      cross_case('{8'h66, 8'h0F, 8'h3A}, '{8'h0F, 8'hC1, 8'h08}, 2'd1, 3, 1'(between), "after 66 0F 3A at the line end");
      cross_case('{8'h0F, 8'h38}, '{8'h00, 8'h44, 8'h24, 8'h08}, 2'd1, 4, 1'(between), "0F 38 with a SIB across the line end");
      cross_case('{8'h8B, 8'h04}, '{8'h25, 8'h00, 8'h10, 8'h00, 8'h00}, 2'd2, 5, 1'(between), "SIB with base 101 across the line end");
      cross_case('{8'h8B, 8'h44}, '{8'h24, 8'h08}, 2'd2, 2, 1'(between), "SIB and disp8 across the line end");
      cross_case('{8'hC7, 8'h04}, '{8'h25, 8'h00, 8'h10, 8'h00, 8'h00, 8'h01, 8'h00, 8'h00, 8'h00}, 2'd1, 9, 1'(between),
                 "C7 with SIB base 101 and immz across the line end");
      cross_case('{8'hF7, 8'h04}, '{8'h24, 8'h01, 8'h00, 8'h00, 8'h00}, 2'd2, 5, 1'(between), "F7 /0 with a SIB across the line end");
      cross_case('{8'hF7, 8'h1C}, '{8'h24, 8'h90}, 2'd2, 1, 1'(between), "F7 /3 with a SIB across the line end");
      cross_case('{8'hFF, 8'h14}, '{8'h65, 8'h90}, 2'd2, 5, 1'(between), "FF /2 with SIB base 101 across the line end");
    end

    slice6_crossings();

    // Prefix runs from bytes 48 and 49 to the line end: the origin ends invalid in its last pass.
    // From 48 the chain goes on to a crossing at byte 63, and the successor's prefixes take the
    // carried count past 15.
    for (int from = 48; from <= 49; from++) begin
      line = nop_line();
      for (int i = from; i < 64; i++) line[8*i +: 8] = 8'h66;
      a = fresh_addr(2);
      s0 = fresh_slot();
      s1 = fresh_slot();
      send_line(s0, a, 2'd2, line);
      core_cycles(3);
      head.delete();
      repeat (17) head.push_back(8'h66);
      send_line(s1, a + 46'd1, 2'd2, put(nop_line(), 0, head));
      core_cycles(80);
      expect_start(s0, from, 1'b1, $sformatf("prefix run from byte %0d", from), 3);
      expect_mark_valid(s0, from == 48 ? 8'h7F : 8'hFF, $sformatf("prefix run from byte %0d", from));
      expect_start(s1, from == 48 ? 14 : 0, 1'b1, $sformatf("successor of the prefix run from byte %0d", from));
    end
    settle(40);
    check_all_slots();
    carried_pass_pace();
  endtask

  // A prefix run from byte 63 or 62 goes on for 13 bytes into its paired successor, so the
  // continuation takes carried passes there. At PREFIX_BYTES 4 both runs take three (bytes 3, 7 and 11,
  // or 2, 6 and 10), and at 2 the run from byte 62 reaches 15 bytes one pass after the run from 63.
  // The successor's own run from byte 0 is the same in both. A fetch presented right after beat 1 is
  // held until the write, so the successor of the run from 62 is answered five cycles later for each
  // carried pass more, give or take the two cycles that a held fetch may wait for its bank.
  task automatic carried_pass_pace();
    int latency [2];
    int carried [2];
    int expected;
    for (int k = 0; k < 2; k++) begin
      bit [45:0] a = fresh_addr(2);
      bit [8:0] s0 = fresh_slot();
      bit [8:0] s1 = fresh_slot();
      int from = 63 - k;
      bytes_t tail;
      bytes_t head;
      longint first_beat;
      response_t r;
      int id;
      repeat (64 - from) tail.push_back(8'h66);
      repeat (13) head.push_back(8'h66);
      head.push_back(8'h90);

      // Pass 1 runs in the predecessor, which sees the successor's first bytes
      carried[k] = prefix_run_passes(64 - from + 13) - 1;

      send_line(s0, a, 2'd2, put(nop_line(), from, tail));
      send_line(s1, a + 46'd1, 2'd2, put(nop_line(), 0, head));
      first_beat = beat0_stamp;
      send_fetch(s1, 1'b0, id);
      wait_response(id, r);
      latency[k] = int'(cyc - first_beat);
      settle(30);
      expect_start(s1, 14 - k, 1'b1, $sformatf("prefix run carried from byte %0d", from));
      expect_start(s1, 13 - k, 1'b0, $sformatf("prefix run carried from byte %0d, byte before", from));
    end
    expected = latency[0] + PASS_CYCLES * (carried[1] - carried[0]);
    if (latency[1] > expected + 2 || latency[1] < expected - 2) begin
      fail($sformatf("successor of a run carried from byte 62 answered %0d cycles after its beat 0, expected %0d: %0d from byte 63, with %0d carried passes against %0d",
                     latency[1], expected, latency[0], carried[1], carried[0]));
    end
    note($sformatf("carried passes from byte 63 and 62: %0d and %0d, answered after %0d and %0d cycles", carried[0],
                   carried[1], latency[0], latency[1]));
  endtask

  // A line that waits at the resolver for one to three carried passes, with lines queued behind it:
  // a refill of its predecessor, searched in the table while the waiting line updates it, a plain
  // line, and a line that finishes its second pass while the resolver is still full
  task automatic resolver_waits();
    for (int passes = 1; passes <= 3; passes++) begin
      bit [45:0] a = fresh_addr(2);
      bit [8:0] leading = fresh_slot();
      bit [8:0] waiting = fresh_slot();
      bit [511:0] tail_line = put(nop_line(), 63, '{8'h66});
      bytes_t head;
      int prefixes = 4 * passes - 2;
      repeat (prefixes) head.push_back(8'h66);
      head.push_back(8'h8B);
      head.push_back(8'hC0);
      send_line(leading, a, 2'd2, tail_line);
      core_cycles(3);
      send_line(waiting, a + 46'd1, 2'd2, put(nop_line(), 0, head));
      send_line(leading, a, 2'd2, tail_line);
      send_line(fresh_slot(), fresh_addr(), 2'd2, nop_line());
      send_line(fresh_slot(), fresh_addr(), 2'd2, prefix_line());
      core_cycles(80);
      expect_start(waiting, prefixes + 2, 1'b1, $sformatf("%0d carried passes", passes));
      expect_start(waiting, prefixes + 1, 1'b0, $sformatf("%0d carried passes, last byte of the carried instruction", passes));
    end
    settle(40);
    check_all_slots();
  endtask

  // A second carry change reaches a resident line while its re-predecode from the first change is
  // in flight behind the changing line. Nothing may be queued: the re-predecode resolves with the
  // new carry, so each round costs exactly one re-predecode. The changing line is a refill of the
  // predecessor with an instruction that takes two extra passes, so it resolves after the
  // re-predecode has been loaded. Between one and four lines go between them, and up to seven
  // refills of a spare line before each round move the rounds over all in-flight entries.
  task automatic second_change_in_flight();
    bit [511:0] first = put(nop_line(), 57, '{8'h48, 8'hB8, 8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h07});
    bit [511:0] second = put(put(nop_line(), 59, '{8'h48, 8'hB8, 8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h07, 8'h08}),
                             0, '{8'h66, 8'h66, 8'h66, 8'h66, 8'h66, 8'h66, 8'h66, 8'h66, 8'h66, 8'h66, 8'h90});
    snapshot_t earlier;
    snapshot_t later;
    int most_entries = 0;
    do_snapshot(earlier);
    for (int between = 1; between <= 4; between++) begin
      for (int shift = 0; shift < 8; shift++) begin
        bit [45:0] y = fresh_addr(2);
        bit [45:0] spare = fresh_addr();
        bit [8:0] resident = fresh_slot();
        bit [8:0] spare_slot = fresh_slot();
        bit [8:0] leading = fresh_slot();
        string what = $sformatf("second carry change, %0d lines between, round %0d", between, shift);
        longint created = -1;
        int entry;
        do_flush();
        send_line(resident, y + 46'd1, 2'd2, nop_line());

        // Only the first refill of the spare line creates entries, so a round creates at most 13 of
        // the 16 and never replaces the resident line's entry. Distinct sequential fillers add one
        // entry each and would take the rounds with three lines between and seven fillers, or four
        // and five or more, past 16, which leaves the resident line untracked.
        for (int i = 0; i < shift; i++) send_line(spare_slot, spare, 2'd2, nop_line());
        settle(30);
        entry = model.find(y + 46'd1);
        if (entry < 0) fail($sformatf("%s: resident line %h has no table entry", what, y + 46'd1));
        else created = model.entries[entry].age;

        send_line(leading, y, 2'd2, first);
        send_line(leading, y, 2'd2, second);
        repeat (between) send_line(fresh_slot(), fresh_addr(), 2'd2, nop_line());
        settle(60);

        // An entry created anew has a new age, also where a re-predecode put the slot back
        entry = model.find(y + 46'd1);
        if (entry < 0 || model.entries[entry].age != created || !model.entries[entry].slot_valid ||
            model.entries[entry].slot != resident || model.untracked[resident]) begin
          fail($sformatf("%s: the table replaced the entry of resident line %h", what, y + 46'd1));
        end
        if (model.entry_count() > most_entries) most_entries = model.entry_count();

        // The model queues every carry change
        counter_slack++;
        expect_start(resident, 5, 1'b1, what);
      end
    end
    note($sformatf("second carry change: 32 rounds, at most %0d of %0d table entries in use", most_entries,
                   TABLE_ENTRIES));
    do_snapshot(later);
    if (later.repredecodes - earlier.repredecodes != 32) begin
      fail($sformatf("%0d re-predecodes for 32 resident lines whose carry changed twice, expected 32",
                     later.repredecodes - earlier.repredecodes));
    end
  endtask

  // Marks of a resident line against the reference resolved with the carry that the model's table
  // holds for its address now. A slice returned with mark-valid clear passes. The model's copy of the
  // line is not consulted for marks, so the check holds whatever the unit does with a line whose
  // entry it has lost.
  task automatic expect_true_carry(bit [8:0] slot, bit [45:0] addr, string what, output int cleared);
    int entry = model.find(addr);
    version_t v = model.latest(slot);
    line_result_t expected;
    cleared = 0;
    if (entry < 0) begin
      fail($sformatf("%s: the model has no carry for line %h", what, addr));
      return;
    end
    expected = resolve_line(v.data, 1'b0, '0, v.mode, model.entries[entry].carry);
    uncertain = 1'b1;
    for (int h = 0; h < 2; h++) begin
      response_t r;
      fetch_now(slot, 1'(h), r);
      for (int k = 0; k < 4; k++) begin
        int s = 4 * h + k;
        if (!r.mark_valid[k]) begin
          cleared++;
          continue;
        end
        if (!expected.mark_valid[s]) begin
          fail($sformatf("%s: slice %0d of line %h has mark-valid set, but %s leaves it unfinished", what, s, addr,
                         carry_text(model.entries[entry].carry)));
          continue;
        end
        for (int i = 0; i < 8; i++) begin
          int p = 8 * s + i;
          bit [3:0] seen = r.marks[32*k + 4*i +: 4];
          if (((seen ^ expected.marks[4*p +: 4]) & expected.check[4*p +: 4]) != 4'h0) begin
            fail($sformatf("%s: line %h in slot %0d, byte %0d has marks %h with mark-valid set, expected %h for carry %s",
                           what, addr, slot, p, seen, expected.marks[4*p +: 4], carry_text(model.entries[entry].carry)));
            break;
          end
        end
      end
    end
    uncertain = 1'b0;
  endtask

  // Review row F6: the entry of resident line x is replaced, and the carry into x then changes
  // through a refill of its predecessor or a store into it. x must not come back with mark-valid
  // set over marks of its old carry.
  task automatic replaced_entry();
    bit [511:0] carry3 = put(nop_line(), 57, '{8'h48, 8'hB8, 8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h07});
    bit [511:0] carry5 = put(nop_line(), 59, '{8'h48, 8'hB8, 8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h07, 8'h08});
    for (int variant = 0; variant < 2; variant++) begin
      bit [45:0] pred = fresh_addr(2);
      bit [45:0] x = pred + 46'd1;
      bit [8:0] pred_slot = fresh_slot();
      bit [8:0] slot = fresh_slot();
      string what = variant == 0 ? "F6, predecessor refilled" : "F6, store into the predecessor";
      int fillers = 0;
      int cleared;
      send_line(pred_slot, pred, 2'd2, variant == 0 ? carry3 : nop_line());
      send_line(slot, x, 2'd2, nop_line());
      settle(40);
      if (model.find(x) < 0 || !model.entries[model.find(x)].slot_valid) begin
        fail($sformatf("%s: line %h has no table entry with its slot before the replacement", what, x));
      end

      // Lines with a carry out until the table has replaced x's entry
      while (model.find(x) >= 0 && fillers < 20) begin
        send_line(fresh_slot(), fresh_addr(), 2'd2, carry3);
        fillers++;
        core_cycles(1);
      end
      if (model.find(x) >= 0) fail($sformatf("%s: entry of line %h still in the table after %0d lines", what, x, fillers));
      settle(40);

      if (variant == 0) send_line(pred_slot, pred, 2'd2, carry5);
      else send_store(pred_slot, pred, 3'd7, 8'h80, 64'hC200_0000_0000_0000, 2'd2);
      settle(80);
      expect_true_carry(slot, x, what, cleared);
      note($sformatf("%s: %0d filler lines, %0d of 8 slices of line %h returned with mark-valid clear", what, fillers,
                     cleared, x));
    end
  endtask

  task automatic run_carry();
    bit [511:0] line;
    bit [45:0] a;
    bit [45:0] x;
    bit [8:0] s0;
    bit [8:0] s1;
    bit [8:0] s2;
    response_t r;

    // DR2 case A: two stores to one slot, one after the other
    s0 = fresh_slot();
    a = fresh_addr();
    send_line(s0, a, 2'd2, nop_line());
    core_cycles(40);
    send_store(s0, a, 3'd2, 8'hFF, 64'h9090_9090_9090_9090, 2'd2);
    send_store(s0, a, 3'd5, 8'h0F, 64'h9090_9090_9090_9090, 2'd2);
    settle(60);

    // DR2 case B: fill at cycles 0 and 1, store to the new line at cycle 2
    s0 = fresh_slot();
    a = fresh_addr();
    fork
      send_line(s0, a, 2'd2, {16{$urandom}});
      begin
        core_cycles(1);
        send_store(s0, a, 3'd6, 8'hFF, 64'h1122_3344_5566_7788, 2'd2);
      end
    join
    settle(60);
    fetch_now(s0, 1'b1, r);
    if (r.data[128 +: 64] !== 64'h1122_3344_5566_7788) fail("DR2 case B: store not merged into the new line");

    // Lines with a carry of 3: 10-byte movabs at byte 57
    line = put(nop_line(), 57, '{8'h48, 8'hB8, 8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h07});

    // DR4 case A: carry 3 resolved, entry replaced, then a store re-predecodes with the old marks
    x = fresh_addr(2);
    s0 = fresh_slot();
    s1 = fresh_slot();
    send_line(s0, x, 2'd2, line);
    send_line(s1, x + 46'd1, 2'd2, put(nop_line(), 0, '{8'h08}));
    for (int i = 0; i < 12; i++) send_line(fresh_slot(), fresh_addr(), 2'd2, nop_line());
    settle(60);
    send_store(s1, x + 46'd1, 3'd4, 8'hFF, 64'h9090_9090_9090_9090, 2'd2);
    settle(60);
    expect_start(s1, 3, 1'b1, "DR4 case A");
    expect_start(s1, 0, 1'b0, "DR4 case A, byte 0");

    // DR4 case B: successor first with offset 0, predecessor later with carry out 3
    x = fresh_addr(2);
    s0 = fresh_slot();
    s1 = fresh_slot();
    send_line(s1, x + 46'd1, 2'd2, put(nop_line(), 0, '{8'h08}));
    core_cycles(40);
    send_line(s0, x, 2'd2, line);
    settle(80);
    expect_start(s1, 3, 1'b1, "DR4 case B");
    expect_start(s1, 0, 1'b0, "DR4 case B, byte 0");

    // The same back to back: the successor has resolved but not landed when its
    // predecessor changes the carry, so its own write cannot take the new carry
    for (int gap = 0; gap < 3; gap++) begin
      x = fresh_addr(2);
      s0 = fresh_slot();
      s1 = fresh_slot();
      send_line(s1, x + 46'd1, 2'd2, put(nop_line(), 0, '{8'h08}));
      core_cycles(3 * gap);
      send_line(s0, x, 2'd2, line);
      settle(80);
      expect_start(s1, 3, 1'b1, $sformatf("DR4 case B, gap of %0d cycles", 3 * gap));
      expect_start(s1, 0, 1'b0, $sformatf("DR4 case B, gap of %0d cycles, byte 0", 3 * gap));
    end

    // DR5: carry 3 into x+1, a store makes it 5, later it becomes 0
    x = fresh_addr(2);
    s0 = fresh_slot();
    send_line(s0, x, 2'd2, line);
    core_cycles(40);
    send_store(s0, x, 3'd7, 8'hFF, 64'h0000_00B8_4890_9090, 2'd2);
    settle(80);
    s1 = fresh_slot();
    send_line(fresh_slot(), fresh_addr(), 2'd2, nop_line());
    send_line(s1, x + 46'd1, 2'd2, nop_line());
    core_cycles(60);
    expect_start(s1, 0, 1'b0, "DR5 carry 5, byte 0");
    expect_start(s1, 3, 1'b0, "DR5 carry 5, old carry 3");
    expect_start(s1, 5, 1'b1, "DR5 carry 5");
    send_store(s0, x, 3'd7, 8'hFF, 64'h9090_9090_9090_9090, 2'd2);
    settle(80);
    s2 = fresh_slot();
    send_line(fresh_slot(), fresh_addr(), 2'd2, nop_line());
    send_line(s2, x + 46'd1, 2'd2, nop_line());
    core_cycles(60);
    expect_start(s2, 0, 1'b1, "DR5 carry back to 0");
    expect_start(s1, 0, 1'b1, "DR5 carry back to 0, earlier copy re-predecoded");

    // Case 2: store for the old line one cycle before beat 0 of the new one. The unit
    // may write the store into the old line or discard it, so its counters may differ by one.
    s0 = 9'd5;
    x = fresh_addr();
    a = fresh_addr();
    send_line(s0, x, 2'd2, nop_line());
    settle(40);
    fork
      begin
        core_cycles(1);
        send_line(s0, a, 2'd2, {16{32'h9090_9090}});
      end
      send_store(s0, x, 3'd1, 8'hFF, 64'hCCCC_CCCC_CCCC_CCCC, 2'd2);
    join
    counter_slack++;
    settle(60);
    fetch_now(s0, 1'b0, r);
    if (r.data[64 +: 64] !== {8{8'h90}}) fail("case 2: store for the evicted line was merged into the new one");

    // Case 2, second form: the new line is accepted while the store waits
    x = fresh_addr();
    a = fresh_addr();
    send_line(s0, x, 2'd2, nop_line());
    fork
      send_store(s0, x, 3'd2, 8'hFF, 64'hCCCC_CCCC_CCCC_CCCC, 2'd2);
      begin
        core_cycles(2);
        send_line(s0, a, 2'd2, {16{32'h9090_9090}});
      end
    join
    settle(60);
    fetch_now(s0, 1'b0, r);
    if (r.data[128 +: 64] !== {8{8'h90}}) fail("case 2: store waiting in staging was merged into the new line");

    // Case 2, third form: the store for the old line comes while the new line is still in flight
    // with three younger lines behind it, as many as the re-predecode queue admits before the new
    // line's table update. Its run of 14 prefixes takes four passes, so it has not been written
    // when the store is compared.
    for (int gap = 0; gap < 3; gap++) begin
      bytes_t prefixes;
      repeat (14) prefixes.push_back(8'h66);
      prefixes.push_back(8'h90);
      s0 = fresh_slot();
      x = fresh_addr();
      a = fresh_addr();
      send_line(s0, x, 2'd2, nop_line());
      settle(40);
      send_line(s0, a, 2'd2, put(nop_line(), 0, prefixes));
      repeat (3) send_line(fresh_slot(), fresh_addr(), 2'd2, nop_line());
      core_cycles(gap);
      send_store(s0, x, 3'd3, 8'hFF, 64'hCCCC_CCCC_CCCC_CCCC, 2'd2, 1'b1);
      settle(60);
      expect_bytes(s0, 3, {8{8'h90}}, $sformatf("case 2, store %0d cycles behind three younger lines", gap));
    end

    // Case 3: 8B at byte 63, ModRM C0 in the next line; a store turns the ModRM into 80
    x = fresh_addr(2);
    s0 = fresh_slot();
    s1 = fresh_slot();
    send_line(s0, x, 2'd1, put(nop_line(), 63, '{8'h8B}));
    send_line(s1, x + 46'd1, 2'd1, put(nop_line(), 0, '{8'hC0}));
    core_cycles(60);
    expect_start(s1, 1, 1'b1, "case 3 before the store");
    send_store(s1, x + 46'd1, 3'd0, 8'h01, 64'h80, 2'd1);
    settle(60);
    expect_mark_valid(s1, 8'h00, "case 3, store before the first start");

    // Case 5, first form: carry 0 into b, a store to a makes it 2
    x = fresh_addr(2);
    s0 = fresh_slot();
    s1 = fresh_slot();
    send_line(s0, x, 2'd2, nop_line());
    send_line(s1, x + 46'd1, 2'd2, nop_line());
    core_cycles(60);
    send_store(s0, x, 3'd7, 8'h80, 64'hC200_0000_0000_0000, 2'd2);
    settle(80);
    expect_start(s1, 0, 1'b0, "case 5 first form, byte 0");
    expect_start(s1, 2, 1'b1, "case 5 first form, after C2 iw");

    // Case 5, second form: b's slot is refilled with another line, b comes back elsewhere
    x = fresh_addr(2);
    s0 = fresh_slot();
    s1 = fresh_slot();
    s2 = fresh_slot();
    send_line(s0, x, 2'd2, line);
    send_line(s1, x + 46'd1, 2'd2, nop_line());
    core_cycles(40);
    send_line(s1, fresh_addr(), 2'd2, nop_line());
    core_cycles(40);
    send_line(s2, x + 46'd1, 2'd2, nop_line());
    core_cycles(60);
    expect_start(s2, 3, 1'b1, "case 5 second form");
    expect_start(s2, 0, 1'b0, "case 5 second form, byte 0");
    resolver_waits();
    second_change_in_flight();
    requeue_fetches(14);
    store_fill_ages();
    run_slot_cases();
    replaced_entry();
    check_all_slots();
    check_counters(2);
    fault_cases();
  endtask

  // Lines in which every instruction carries six prefixes, so each needs a second pass
  function automatic bit [511:0] prefix_line();
    bit [511:0] line = nop_line();
    for (int p = 0; p + 7 <= 64; p += 7) line = put(line, p, '{8'h66, 8'h2E, 8'h3E, 8'h26, 8'h64, 8'h65, 8'h90});
    return line;
  endfunction

  task automatic expect_bytes(bit [8:0] slot, int chunk, bit [63:0] value, string what);
    response_t r;
    fetch_now(slot, chunk >= 4, r);
    if (r.data[64 * (chunk % 4) +: 64] !== value) begin
      fail($sformatf("%s: chunk %0d of slot %0d holds %h, expected %h", what, chunk, slot, r.data[64 * (chunk % 4) +: 64], value));
    end
  endtask

  // Store, fill and re-predecode orderings on one slot
  task automatic run_slot_cases();
    bit [511:0] carry_line = put(nop_line(), 57, '{8'h48, 8'hB8, 8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h07});
    bit [511:0] data;
    bit [45:0] a;
    bit [45:0] x;
    bit [45:0] pred [4];
    bit [8:0] s0;
    bit [8:0] s1;
    bit [8:0] s2;
    bit [8:0] resident [4];
    snapshot_t earlier;
    snapshot_t later;

    // F1: a store meets two fills of its slot and belongs to the newer one
    s1 = fresh_slot();
    x = fresh_addr();
    a = fresh_addr();
    send_line(s1, x, 2'd2, nop_line());
    send_line(s1, a, 2'd2, {16{$urandom}});
    send_store(s1, a, 3'd4, 8'hFF, 64'h1122_3344_5566_7788, 2'd2);
    settle(60);
    expect_bytes(s1, 4, 64'h1122_3344_5566_7788, "F1, store for the newest fill");

    // F2: a store held by inv_ready is withdrawn once beat 0 of the replacement is shown.
    // A store to another slot waits behind its fill, so the staging register stays full.
    s0 = fresh_slot();
    s2 = fresh_slot();
    x = fresh_addr();
    a = fresh_addr();
    send_line(s0, x, 2'd2, nop_line());
    settle(40);
    a = fresh_addr();
    send_line(s2, a, 2'd2, prefix_line());
    send_store(s2, a, 3'd6, 8'h01, 64'h90, 2'd2);
    a = fresh_addr();
    fork
      send_store(s0, x, 3'd3, 8'hFF, 64'hCCCC_CCCC_CCCC_CCCC, 2'd2);
      begin
        core_cycles(2);
        send_line(s0, a, 2'd2, {16{32'h9090_9090}});
      end
    join
    if (!store_withdrawn) fail("F2: a second store was accepted while the first one waited in staging");
    settle(60);
    expect_bytes(s0, 3, {8{8'h90}}, "F2, replacement line without the withdrawn store");

    // F3: a refill of the same line while a store to it waits takes the store
    for (int variant = 0; variant < 2; variant++) begin
      s1 = fresh_slot();
      a = fresh_addr();
      data = variant == 0 ? {16{$urandom}} : prefix_line();
      send_line(s1, a, 2'd2, data);
      send_store(s1, a, 3'd6, 8'hFF, 64'h0102_0304_0506_0708, 2'd2);
      core_cycles(2 * variant);
      send_line(s1, a, 2'd2, data);
      settle(60);
      expect_bytes(s1, 6, 64'h0102_0304_0506_0708, $sformatf("F3 variant %0d, store merged into the refill", variant));
    end

    // F4: L1 changes the carry into L2 while L0 is on its way into L2's slot. L0 must
    // keep its own carry and no re-predecode may run.
    x = fresh_addr(2);
    a = fresh_addr();
    s0 = fresh_slot();
    s1 = fresh_slot();
    send_line(s1, x + 46'd1, 2'd2, nop_line());
    settle(40);
    do_snapshot(earlier);
    send_line(s0, x, 2'd2, carry_line);
    send_line(s1, a, 2'd2, nop_line());
    settle(80);
    do_snapshot(later);
    if (later.repredecodes != earlier.repredecodes) begin
      fail($sformatf("F4: %0d re-predecodes of a slot whose fill was in flight", later.repredecodes - earlier.repredecodes));
    end
    expect_mark_valid(s1, 8'hFF, "F4, refilled slot");
    expect_start(s1, 0, 1'b1, "F4, refilled slot with its own carry");
    s2 = fresh_slot();
    send_line(fresh_slot(), fresh_addr(), 2'd2, nop_line());
    send_line(s2, x + 46'd1, 2'd2, nop_line());
    core_cycles(60);
    expect_start(s2, 3, 1'b1, "F4, carry into L2 kept in the table");
    expect_start(s2, 0, 1'b0, "F4, carry into L2 kept in the table, byte 0");

    // F5: a store changes the carry out of L0, then a store to L1 before its queued
    // re-predecode runs must take the new carry from the table
    x = fresh_addr(2);
    s1 = fresh_slot();
    s0 = fresh_slot();
    send_line(s1, x, 2'd2, nop_line());
    send_line(s0, x + 46'd1, 2'd2, nop_line());
    settle(60);
    send_store(s1, x, 3'd7, 8'h80, 64'hC200_0000_0000_0000, 2'd2);
    send_store(s0, x + 46'd1, 3'd4, 8'hFF, {8{8'h90}}, 2'd2);
    settle(80);
    expect_start(s0, 0, 1'b0, "F5, byte 0 of L1");
    expect_start(s0, 2, 1'b1, "F5, L1 with the carry of 2 from the table");

    // F8: the queue filled with re-predecodes while a store to one of their slots arrives,
    // before and after its entry is queued. Everything must drain.
    for (int variant = 0; variant < 2; variant++) begin
      for (int i = 0; i < 4; i++) begin
        pred[i] = fresh_addr(2);
        resident[i] = fresh_slot();
        send_line(resident[i], pred[i] + 46'd1, 2'd2, nop_line());
      end
      settle(60);
      fork
        begin
          for (int i = 0; i < 4; i++) send_line(fresh_slot(), pred[i], 2'd2, carry_line);
          for (int i = 0; i < 2; i++) send_line(fresh_slot(), fresh_addr(), 2'd2, nop_line());
        end
        begin
          core_cycles(variant == 0 ? 3 : 12);
          send_store(resident[0], pred[0] + 46'd1, 3'd5, 8'hFF, 64'hA5A5_0000_0000_0000 | 64'(variant), 2'd2);
        end
      join
      // Queue order against the later lines is the unit's choice
      counter_slack += 4;
      settle(120);
      expect_bytes(resident[0], 5, 64'hA5A5_0000_0000_0000 | 64'(variant), "F8, store after the queued re-predecodes");
      for (int i = 0; i < 4; i++) begin
        expect_start(resident[i], 3, 1'b1, $sformatf("F8 variant %0d, resident line %0d with the new carry", variant, i));
        expect_start(resident[i], 0, 1'b0, $sformatf("F8 variant %0d, resident line %0d, byte 0", variant, i));
      end
    end
    check_all_slots();
  endtask

  // Lines at the full fill rate, each changing the carry into a resident line, so that every table
  // update queues a re-predecode (review row F8). In the first form the refilled lines alternate with
  // the lines whose carry they change, and those are left alone. In the second the lines come in
  // falling address order, so each changes the carry into the line accepted just before it, which has
  // resolved with the old carry. The fourteen lines of a form use 15 table entries, so none is
  // replaced.
  task automatic run_admission();
    bit [511:0] tails [2];
    tails[0] = put(nop_line(), 57, '{8'h48, 8'hB8, 8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h07});
    tails[1] = put(nop_line(), 59, '{8'h48, 8'hB8, 8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h07, 8'h08});
    for (int form = 0; form < 2; form++) begin
      string name = form == 0 ? "alternate" : "falling";
      bit [45:0] base = fresh_addr(14);
      bit [8:0] slots [14];
      int rounds = form == 0 ? 8 : 4;
      int per_round = form == 0 ? 7 : 14;
      longint first_beat = -1;
      int lines = 0;
      int dropped;
      int changes;
      int cleared = 0;
      snapshot_t earlier;
      snapshot_t later;
      foreach (slots[l]) slots[l] = fresh_slot();
      do_flush();

      // Lines in place, rising, with carry 3 out of every refilled line
      for (int l = 0; l < 14; l++) send_line(slots[l], base + 46'(l), 2'd2, form == 0 && l % 2 == 1 ? nop_line() : tails[0]);
      settle(60);
      do_snapshot(earlier);
      dropped = model.dropped;

      // Every beat back to back, the carry out switching between 3 and 5 from round to round
      for (int round = 1; round <= rounds; round++) begin
        for (int i = 0; i < per_round; i++) begin
          int l = form == 0 ? 2 * i : 13 - i;
          send_line(slots[l], base + 46'(l), 2'd2, tails[round % 2]);
          if (first_beat < 0) first_beat = beat0_stamp;
          lines++;
        end
      end
      $display("FIGURE admission_%s_cycles_per_line %0.3f", name, real'(last_beat_cyc - first_beat + 1) / real'(lines));
      // The model queues every change and runs none before settle, so a refill drops its own
      core_cycles(2);
      changes = model.requeue.size() + model.dropped - dropped;
      settle(150);
      do_snapshot(later);
      note($sformatf("%s: %0d lines, %0d carry changes, REPREDECODES went up by %0d", name, lines, changes,
                     later.repredecodes - earlier.repredecodes));

      for (int l = 0; l < 14; l++) begin
        int slices;
        expect_true_carry(slots[l], base + 46'(l), $sformatf("admission, %s form, line %0d", name, l), slices);
        cleared += slices;
      end
      if (cleared != 0) note($sformatf("%s: %0d slices returned with mark-valid clear", name, cleared));
    end
    check_counters(2);
  endtask

  // Fault cases of the carry table and the store sequencer

  // Starts in bytes first to last of a fetched half, as byte numbers of the line
  function automatic string starts_text(response_t r, bit half, int first, int last);
    string text = "";
    for (int p = first; p <= last; p++) begin
      if (r.marks[4 * (p - 32 * half)]) text = {text, text == "" ? "" : " ", $sformatf("%0d", p)};
    end
    return text == "" ? "none" : text;
  endfunction

  // Both halves of a slot against the model's newest version, marks included
  task automatic expect_version(bit [8:0] slot, string what);
    for (int h = 0; h < 2; h++) begin
      response_t r;
      string msg;
      fetch_now(slot, 1'(h), r);
      msg = check_fetch(model.latest(slot), 1'(h), r.data, r.marks, r.mark_valid, r.parity_error, 1'b1);
      if (msg != "") fail($sformatf("%s: slot %0d half %0d: %s", what, slot, h, msg));
    end
  endtask

  // A fetch that gives up after limit cycles, so that a run ends when the unit hangs
  task automatic fetch_within(bit [8:0] slot, bit half, int limit, output bit answered);
    int id;
    int waited = 0;
    answered = 1'b0;
    while (fetch_req_ready !== 1'b1 && waited < limit) begin
      core_cycles(1);
      waited++;
    end
    if (fetch_req_ready !== 1'b1) return;
    send_fetch(slot, half, id);
    while (!responses.exists(id) && waited < limit) begin
      core_cycles(1);
      waited++;
    end
    answered = responses.exists(id);
  endtask

  // A beat of a mode 2 line that gives up after limit cycles
  task automatic beat_within(bit beat, bit [255:0] data, bit [8:0] slot, bit [45:0] addr, int limit,
                             output bit accepted);
    int waited = 0;
    if (beat == 1'b0) beat0_presented[slot] = addr;
    fill_valid = 1'b1;
    fill_beat = beat;
    fill_data = data;
    fill_slot = slot;
    fill_line_addr = addr;
    fill_mode = 2'd2;
    do begin
      @(posedge core_clk);
      waited++;
    end while (fill_ready !== 1'b1 && waited < limit);
    accepted = fill_ready === 1'b1;
    #0.1;
    fill_valid = 1'b0;
  endtask

  // Refills of b+8 down to b+3 at the full rate, each changing the carry into the line refilled
  // just before it from 0, fill the re-predecode queue while a store to C, accepted with beat 0 of
  // b+4, holds the store sequencer. b+3 is then held in the carry select stage. The store must
  // finish, the queue head start its read and both ports open again.
  task automatic store_queue_full();
    bit [45:0] b = fresh_addr(10);
    bit [45:0] c = fresh_addr();
    bit [8:0] store_slot = 9'd290;
    int stores_before;
    int waited = 0;
    longint first_beat = -1;
    longint store_cycle = -1;
    bit answered;
    bit accepted = 1'b1;
    do_flush();
    for (int k = 1; k <= 8; k++) send_line(9'(300 + k), b + 46'(k), 2'd2, nop_line());
    send_line(store_slot, c, 2'd2, nop_line());
    settle(40);

    // Every beat back to back, the store presented with beat 0 of b+4
    stores_before = stores_accepted;
    for (int k = 8; k >= 3 && accepted; k--) begin
      bit [511:0] line = put(nop_line(), 61 + (8 - k) % 3, '{8'hB8, 8'h01, 8'h02, 8'h03, 8'h04});
      if (k == 4) begin
        inv_valid = 1'b1;
        inv_slot = store_slot;
        inv_line_addr = c;
        inv_chunk = 3'd2;
        inv_byte_en = 8'h48;
        inv_data = {8{8'h90}};
        inv_mode = 2'd2;
      end
      beat_within(1'b0, line[255:0], 9'(300 + k), b + 46'(k), 3000, accepted);
      if (first_beat < 0) first_beat = beat0_stamp;
      if (inv_valid && stores_accepted > stores_before) inv_valid = 1'b0;
      if (accepted) beat_within(1'b1, line[511:256], 9'(300 + k), b + 46'(k), 3000, accepted);
      if (inv_valid && stores_accepted > stores_before) inv_valid = 1'b0;
      if (!accepted) begin
        inv_valid = 1'b0;
        fail($sformatf("store against a full re-predecode queue: fill_ready low for 3000 cycles with a beat of line b+%0d offered, the unit hangs",
                       k));
        return;
      end
    end
    while (inv_valid && waited < 3000) begin
      core_cycles(1);
      waited++;
      if (stores_accepted > stores_before) inv_valid = 1'b0;
    end
    if (inv_valid) begin
      inv_valid = 1'b0;
      fail($sformatf("store against a full re-predecode queue: the store to slot %0d was not accepted within %0d cycles",
                     store_slot, waited));
      return;
    end
    store_cycle = last_store_cyc;
    note($sformatf("store against a full re-predecode queue: store accepted in cycle %0d and last beat in cycle %0d after the first refill's beat 0",
                   store_cycle - first_beat, last_beat_cyc - first_beat));

    // Both ports open again
    waited = 0;
    while (!(fill_ready === 1'b1 && inv_ready === 1'b1) && waited < 3000) begin
      core_cycles(1);
      waited++;
    end
    if (!(fill_ready === 1'b1 && inv_ready === 1'b1)) begin
      fail($sformatf("store against a full re-predecode queue: fill_ready %b and inv_ready %b still low %0d cycles after the last refill beat (store accepted in cycle %0d after the first refill's beat 0), the unit hangs",
                     fill_ready, inv_ready, waited, store_cycle - first_beat));
      return;
    end

    // Every refilled slot and the stored one answer
    for (int k = 8; k >= 2; k--) begin
      bit [8:0] slot = k == 2 ? store_slot : 9'(300 + k);
      fetch_within(slot, 1'b0, 2000, answered);
      if (!answered) begin
        fail($sformatf("store against a full re-predecode queue: fetch of slot %0d not answered within 2000 cycles, although both ports had opened again",
                       slot));
          return;
      end
    end
    settle(60);
    check_all_slots();
    check_counters(1);
    store_in_stream();
  endtask

  // A store accepted while lines come at the full fill rate and each queues a re-predecode, as in
  // the alternate form of run admission. Once the store could start it keeps the fill port closed,
  // and it goes before a queue head once the lines in flight and the taken queue places number four
  // or fewer. It therefore waits for at most eight lines in flight, four queued re-predecodes and a
  // chain of 16 that they queue, 28 line writes in all, and at about 12 cycles each 400 cycles cover
  // that with room to spare. The L2 keeps offering lines for 200 cycles beyond that, so a store that
  // yields to the queue for as long as lines come fails here.
  localparam int STREAM_STORE_LIMIT = 400;

  task automatic store_in_stream();
    bit [511:0] tails [2];
    bit [45:0] base = fresh_addr(12);
    bit [45:0] c = fresh_addr();
    bit [8:0] slots [12];
    bit [8:0] store_slot = fresh_slot();
    bit streaming = 1'b1;
    bit accepted = 1'b1;
    bit answered = 1'b0;
    int stores_before;
    int lines = 0;
    int waited = 0;
    int cleared;
    longint store_cycle = -1;
    tails[0] = put(nop_line(), 57, '{8'h48, 8'hB8, 8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h07});
    tails[1] = put(nop_line(), 59, '{8'h48, 8'hB8, 8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h07, 8'h08});
    foreach (slots[l]) slots[l] = fresh_slot();
    do_flush();
    for (int l = 0; l < 12; l++) send_line(slots[l], base + 46'(l), 2'd2, l % 2 == 1 ? nop_line() : tails[0]);
    send_line(store_slot, c, 2'd2, nop_line());
    settle(60);

    fork
      // L2: the even lines again and again, the carry out switching between 3 and 5 every round
      begin
        for (int round = 1; streaming && accepted; round++) begin
          for (int i = 0; i < 6 && accepted; i++) begin
            bit [511:0] line = tails[round % 2];
            beat_within(1'b0, line[255:0], slots[2 * i], base + 46'(2 * i), 3000, accepted);
            if (accepted) beat_within(1'b1, line[511:256], slots[2 * i], base + 46'(2 * i), 3000, accepted);
            if (accepted) lines++;
          end
        end
      end

      // Core: the store after the first rounds, then a fetch of the stored half
      begin
        core_cycles(100);
        stores_before = stores_accepted;
        inv_valid = 1'b1;
        inv_slot = store_slot;
        inv_line_addr = c;
        inv_chunk = 3'd0;
        inv_byte_en = 8'h01;
        inv_data = 64'hCC;
        inv_mode = 2'd2;
        while (stores_accepted == stores_before && waited < 3000) begin
          core_cycles(1);
          waited++;
        end
        inv_valid = 1'b0;
        if (stores_accepted == stores_before) begin
          fail($sformatf("store in a stream of re-predecodes: the store to slot %0d was not accepted within %0d cycles",
                         store_slot, waited));
        end else begin
          store_cycle = last_store_cyc;
          fetch_within(store_slot, 1'b0, STREAM_STORE_LIMIT, answered);
          waited = int'(cyc - store_cycle);
          if (!answered) begin
            fail($sformatf("store in a stream of re-predecodes: the store to slot %0d accepted in cycle %0d was not written within %0d cycles while the L2 kept offering lines (%0d lines accepted so far)",
                           store_slot, store_cycle, STREAM_STORE_LIMIT, lines));
            core_cycles(200);
          end else begin
            note($sformatf("store in a stream of re-predecodes: fetch of the stored slot answered %0d cycles after the store was accepted, %0d lines accepted so far",
                           waited, lines));
          end
        end
        streaming = 1'b0;
      end
    join
    if (!accepted) begin
      fail("store in a stream of re-predecodes: fill_ready low for 3000 cycles with a beat offered, the unit hangs");
      return;
    end
    settle(150);
    for (int l = 0; l < 12; l++) begin
      expect_true_carry(slots[l], base + 46'(l), $sformatf("store in a stream of re-predecodes, line %0d", l), cleared);
    end
    expect_version(store_slot, "store in a stream of re-predecodes, stored line");
    check_all_slots();

    // A line write that is in flight when the carry into its slot changes takes the new carry, and
    // no re-predecode is queued for it. How often that happens here depends on the store's timing,
    // which the model does not follow, so only lines and fetches are compared.
    check_counters(0);
  endtask

  // A fill with predecode disabled clears the slot fields that name its slot. B's entry names
  // slot 20 until C is filled there with predecode disabled, so the carry change into B that its
  // predecessor makes afterwards queues nothing, and slot 20 keeps C's marks (all 0, mark-valid 0).
  task automatic predecode_off_fill();
    bit [45:0] b = fresh_addr(2) + 46'd1;
    bit [8:0] slot = 9'd20;
    snapshot_t earlier;
    snapshot_t later;
    do_flush();
    send_line(slot, b, 2'd2, nop_line());
    settle(40);

    // C into the same slot with predecode disabled
    ahb_write(REG_CTRL, 32'h2);
    model.predecode_enable = 1'b0;
    core_cycles(20);
    send_line(slot, fresh_addr(), 2'd2, {16{$urandom}});
    settle(40);
    ahb_write(REG_CTRL, 32'h3);
    model.predecode_enable = 1'b1;
    core_cycles(20);

    // Carry 3 into b
    do_snapshot(earlier);
    send_line(9'd40, b - 46'd1, 2'd2, put(nop_line(), 62, '{8'hB8, 8'h01, 8'h02, 8'h03, 8'h04}));
    settle(60);
    do_snapshot(later);
    if (later.repredecodes != earlier.repredecodes) begin
      fail($sformatf("fill with predecode disabled: REPREDECODES went up by %0d when the carry into line %h changed, although slot %0d had been filled with another line with predecode disabled",
                     later.repredecodes - earlier.repredecodes, b, slot));
    end
    uncertain = 1'b1;
    for (int h = 0; h < 2; h++) begin
      response_t r;
      fetch_now(slot, 1'(h), r);
      if (r.mark_valid !== 4'd0 || r.marks !== '0) begin
        fail($sformatf("fill with predecode disabled: slice %0d of slot %0d reads marks %h with mark-valid %b, expected the fill's marks, all 0 with mark-valid 0",
                       4 * h, slot, r.marks[31:0], r.mark_valid[0]));
        break;
      end
    end
    uncertain = 1'b0;
    check_all_slots();
    check_counters(2);
  endtask

  // A store that is the sequential successor of the line resolved just before it takes that line's
  // carry out and searches nothing. With A and A+1 in place both stores find the same carry either
  // way, so only CARRY_HITS tells. After a flush a search misses, and A+1 would take its old first
  // start instead of the carry 3 out of A.
  task automatic store_successor();
    bit [511:0] line = put(nop_line(), 62, '{8'hB8, 8'h01, 8'h02, 8'h03, 8'h04});
    bit [45:0] a = fresh_addr(2);
    snapshot_t earlier;
    snapshot_t later;
    response_t r;

    // Stores to A and then A+1
    do_flush();
    send_line(9'd1, a, 2'd2, line);
    send_line(9'd2, a + 46'd1, 2'd2, line);
    settle(40);
    do_snapshot(earlier);
    send_store(9'd1, a, 3'd3, 8'h01, 64'h90, 2'd2);
    settle(40);
    send_store(9'd2, a + 46'd1, 3'd3, 8'h01, 64'h90, 2'd2);
    settle(40);
    do_snapshot(later);
    if (later.carry_hits - earlier.carry_hits != 1) begin
      fail($sformatf("store to a sequential successor: CARRY_HITS went up by %0d for a store to line %h and then one to %h, expected 1, because the second store takes the carry out of the first",
                     later.carry_hits - earlier.carry_hits, a, a + 46'd1));
    end

    // A+1 alone, then A alone, each followed by a flush, then a store to A+1
    a = fresh_addr(2);
    send_line(9'd2, a + 46'd1, 2'd2, nop_line());
    settle(40);
    do_flush();
    send_line(9'd1, a, 2'd2, line);
    settle(40);
    do_flush();
    send_store(9'd2, a + 46'd1, 3'd4, 8'h01, 64'h90, 2'd2);
    settle(40);
    uncertain = 1'b1;
    fetch_now(9'd2, 1'b0, r);
    uncertain = 1'b0;
    if (r.mark_valid[0] !== 1'b1 || r.marks[31:0] !== 32'h1111_1000) begin
      fail($sformatf("store to a sequential successor after a flush: slice 0 of slot 2 reads marks %h with mark-valid %b (starts at %s), expected 11111000 with mark-valid 1 from the carry 3 out of line %h",
                     r.marks[31:0], r.mark_valid[0], starts_text(r, 1'b0, 0, 7), a));
    end
    check_all_slots();
    check_counters(2);
  endtask

  // Line X ends with an instruction that its paired successor X+1 completes with an offset carry
  // above 0, or carries on into it with a next byte above 0, and a store changes byte 0 of X+1. X
  // then reads as untracked, and the carry table's entry for X+1 stays stale, so X+1 filled again
  // without its predecessor is written with mark-valid clear. A fill of X writes the entry again
  // and re-predecodes the resident X+1. The forms are D5 at byte 63 with its payload's M or W
  // changed, the same shape in mode 1 with 0F 84, 8B at byte 63 with its ModRM changed, and a run
  // of 66 prefixes from the end of X into X+1 in mode 1. Without the late prefix D5 takes an imm8,
  // so the store still touches a byte below the carry of 1. The prefix run starts two bytes before
  // the end of X, so a pass stops at byte 2 of X+1 with PREFIX_BYTES 4 and at byte 1 with 3. With 2
  // it would stop at byte 0, which is no paired carry, so there it starts at byte 63.
  task automatic carried_store_case(int form);
    bit [45:0] x = fresh_addr(2);
    bit [8:0] sx = 9'd60;
    bit [8:0] sy = 9'd61;
    bit [1:0] mode = form == 1 || form == 4 ? 2'd1 : 2'd2;
    bit [511:0] tail;
    bit [511:0] head;
    bit [7:0] value;
    string what;
    int e;
    response_t r [2];
    case (form)
      0: begin
        tail = put(nop_line(), 63, '{8'hD5});
        head = put(nop_line(), 0, '{8'h08, 8'h8B, 8'h45, 8'h08, 8'hC3});
        value = 8'h88;
        what = "store of 88 over byte 0 of X+1, X ending with D5";
      end
      1: begin
        tail = put(nop_line(), 63, '{8'h0F});
        head = put(nop_line(), 0, '{8'h84, 8'h10, 8'h00, 8'h00, 8'h00});
        value = 8'h05;
        what = "store of 05 over byte 0 of X+1 in mode 1, X ending with 0F";
      end
      2: begin
        tail = put(nop_line(), 63, '{8'h8B});
        head = put(nop_line(), 0, '{8'hC0});
        value = 8'h80;
        what = "store of 80 over byte 0 of X+1, X ending with 8B";
      end
      3: begin
        tail = put(nop_line(), 63, '{8'hD5});
        head = put(nop_line(), 0, '{8'h08, 8'hB8, 8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h07, 8'h08});
        value = 8'h00;
        what = "store of 00 over byte 0 of X+1, X ending with D5 and X+1 with B8";
      end
      default: begin
        tail = put(nop_line(), PREFIX_BYTES > 2 ? 62 : 63, '{8'h66, 8'h66});
        head = put(nop_line(), 0, '{8'h66, 8'h66, 8'h66});
        value = 8'h90;
        what = $sformatf("store of 90 over byte 0 of X+1 in mode 1, X ending with %s and X+1 beginning with 66 66 66",
                         PREFIX_BYTES > 2 ? "66 66" : "66");
      end
    endcase

    // X and its paired successor
    do_flush();
    send_line(sx, x, mode, tail);
    send_line(sy, x + 46'd1, mode, head);
    settle(40);
    e = model.find(x + 46'd1);
    if (e < 0 || !model.entries[e].paired || model.entries[e].source_slot != sx) begin
      fail($sformatf("%s: bench error, X+1 was not decoded as the paired successor of X with a carry or next byte above 0",
                     what));
      return;
    end

    // Store into byte 0 of X+1
    send_store(sy, x + 46'd1, 3'd0, 8'h01, 64'(value), mode);
    settle(60);
    head[7:0] = value;
    uncertain = 1'b1;
    fetch_now(sx, 1'b0, r[0]);
    fetch_now(sx, 1'b1, r[1]);
    if (r[1].mark_valid[3] !== 1'b0) begin
      fail($sformatf("%s: slice 7 of X (slot %0d) reads mark-valid 1 and marks %h at byte 63 after the store, expected mark-valid 0",
                     what, sx, r[1].marks[127:124]));
    end else if ({r[1].mark_valid, r[0].mark_valid} !== 8'h00 || r[0].marks !== '0 || r[1].marks !== '0) begin
      fail($sformatf("%s: X (slot %0d) reads mark-valid %b after the store, expected every slice cleared, since X is untracked",
                     what, sx, {r[1].mark_valid, r[0].mark_valid}));
    end
    uncertain = 1'b0;
    expect_mark_valid(sy, 8'h00, {what, ", stored line"});

    // Another line into X+1's slot, then X+1 again without its predecessor
    send_line(sy, fresh_addr(), mode, nop_line());
    settle(40);
    send_line(sy, x + 46'd1, mode, head);
    settle(40);
    uncertain = 1'b1;
    fetch_now(sy, 1'b0, r[0]);
    fetch_now(sy, 1'b1, r[1]);
    uncertain = 1'b0;
    if ({r[1].mark_valid, r[0].mark_valid} !== 8'h00) begin
      fail($sformatf("%s: X+1 filled again without its predecessor reads mark-valid %b with starts at %s in bytes 0 to 7, expected mark-valid clear, since its carry table entry is stale",
                     what, {r[1].mark_valid, r[0].mark_valid}, starts_text(r[0], 1'b0, 0, 7)));
    end

    // X again, without its successor
    send_line(sx, x, mode, tail);
    settle(80);
    expect_version(sy, {what, ", X+1 re-predecoded after X was filled again"});
    expect_version(sx, {what, ", X filled again"});
  endtask

  // Lines A, B and C filled back to back, each the paired successor of the one before, and a store
  // into the bytes of B that A's last instruction took. B is resolved from a carry it cannot trust,
  // so its carry out into C is stale and C's re-predecode is written with mark-valid clear. B filled
  // again alone takes its stale entry, and C filled right behind it takes B's stale carry out, so
  // both read mark-valid clear. A filled again writes B's entry trusted, and B and C are
  // re-predecoded from there. A ends with D5 and its payload, 08, and map 0 opcode 8B with ModRM
  // and disp8 in B. Without the late prefix it ends with 05, whose imm32 also ends at byte 4 of B.
  task automatic carried_chain();
    bit [45:0] a = fresh_addr(3);
    bit [8:0] slots [3] = '{9'd10, 9'd11, 9'd12};
    bit [511:0] lines [3];
    bytes_t late = '{8'hD5, 8'h08, 8'h8B, 8'h45, 8'h08};
    bit [7:0] last = decode_bytes(late, 2'd2).len == 5'd5 ? 8'hD5 : 8'h05;
    string what = $sformatf("store into B over the instruction that A began, A ending with %h", last);
    snapshot_t earlier;
    snapshot_t later;
    response_t r [2];
    int unsigned repredecodes;
    int e;
    lines[0] = put(nop_line(), 63, '{last});
    lines[1] = put({64{8'hB0}}, 0, '{8'h08, 8'h8B, 8'h45, 8'h08});
    lines[2] = put(nop_line(), 0, '{8'h05, 8'h44, 8'h33, 8'h22, 8'h11});

    // A, B and C back to back
    do_flush();
    for (int l = 0; l < 3; l++) send_line(slots[l], a + 46'(l), 2'd2, lines[l]);
    settle(40);
    e = model.find(a + 46'd1);
    if (e < 0 || !model.entries[e].paired || model.entries[e].carry.cont || model.entries[e].carry.offset != 4'd4) begin
      fail($sformatf("%s: bench error, B was not decoded as the paired successor of A with the carry 4", what));
      return;
    end

    // 04, 05 and 90 into bytes 1, 3 and 4 of B
    do_snapshot(earlier);
    repredecodes = model.repredecodes;
    send_store(slots[1], a + 46'd1, 3'd0, 8'h1A, 64'h0000_0090_0500_0400, 2'd2);
    settle(80);
    do_snapshot(later);
    lines[1][8 +: 8] = 8'h04;
    lines[1][24 +: 16] = 16'h9005;
    uncertain = 1'b1;
    fetch_now(slots[0], 1'b0, r[0]);
    fetch_now(slots[0], 1'b1, r[1]);
    uncertain = 1'b0;
    if ({r[1].mark_valid, r[0].mark_valid} !== 8'h00 || r[0].marks !== '0 || r[1].marks !== '0) begin
      fail($sformatf("%s: A (slot %0d) reads mark-valid %b after the store, expected every slice cleared, since A is untracked",
                     what, slots[0], {r[1].mark_valid, r[0].mark_valid}));
    end
    expect_mark_valid(slots[1], 8'h00, {what, ", B"});
    fetch_now(slots[2], 1'b0, r[0]);
    fetch_now(slots[2], 1'b1, r[1]);
    if ({r[1].mark_valid, r[0].mark_valid} !== 8'h00) begin
      fail($sformatf("%s: C (slot %0d) reads mark-valid %b with starts at %s in bytes 0 to 15 after its re-predecode, expected mark-valid clear, since B's carry out is stale",
                     what, slots[2], {r[1].mark_valid, r[0].mark_valid}, starts_text(r[0], 1'b0, 0, 15)));
    end
    if (later.repredecodes - earlier.repredecodes != model.repredecodes - repredecodes) begin
      fail($sformatf("%s: REPREDECODES went up by %0d, expected %0d for the store and C's re-predecode", what,
                     later.repredecodes - earlier.repredecodes, model.repredecodes - repredecodes));
    end

    // B alone, then C right behind it
    send_line(slots[1], a + 46'd1, 2'd2, lines[1]);
    send_line(slots[2], a + 46'd2, 2'd2, lines[2]);
    settle(80);
    expect_mark_valid(slots[1], 8'h00, {what, ", B filled again alone"});
    uncertain = 1'b1;
    fetch_now(slots[2], 1'b0, r[0]);
    fetch_now(slots[2], 1'b1, r[1]);
    uncertain = 1'b0;
    if ({r[1].mark_valid, r[0].mark_valid} !== 8'h00) begin
      fail($sformatf("%s: C filled again right behind B reads mark-valid %b with starts at %s in bytes 0 to 15, expected mark-valid clear, since it takes B's stale carry out",
                     what, {r[1].mark_valid, r[0].mark_valid}, starts_text(r[0], 1'b0, 0, 15)));
    end

    // A again, which heals the chain
    send_line(slots[0], a, 2'd2, lines[0]);
    settle(120);
    for (int l = 0; l < 3; l++) expect_version(slots[l], $sformatf("%s, line %0d after A was filled again", what, l));
  endtask

  task automatic carried_store();
    for (int form = 0; form < 5; form++) carried_store_case(form);
    carried_chain();
    check_all_slots();
    check_counters(2);
  endtask

  // X and X+1 hold NOPs, and a store with predecode disabled writes B0 (MOV AL, imm8) to byte 63 of X,
  // so the first start of X+1 moves to byte 1. The store writes nothing to the table, so the entry
  // for X+1 goes stale and X+1 reads as untracked, and X+1 filled again behind another line is
  // written with mark-valid clear. X written again with predecode enabled brings X+1 back with its
  // start at byte 1, in form 0 by a fill of X followed by X+1 and in form 1 by a store to X that
  // re-predecodes the resident X+1.
  task automatic predecode_off_store_case(int form);
    bit [45:0] x = fresh_addr(2);
    bit [8:0] sx = 9'd70;
    bit [8:0] sy = 9'd71;
    bit [511:0] stored = put(nop_line(), 63, '{8'hB0});
    string what = $sformatf("store of B0 to byte 63 of X with predecode disabled, form %0d", form);
    response_t r [2];

    // X and X+1, carry 0 into X+1
    do_flush();
    send_line(sx, x, 2'd2, nop_line());
    send_line(sy, x + 46'd1, 2'd2, nop_line());
    settle(40);

    // Store to X with predecode disabled
    ahb_write(REG_CTRL, 32'h2);
    model.predecode_enable = 1'b0;
    core_cycles(20);
    send_store(sx, x, 3'd7, 8'h80, 64'hB000_0000_0000_0000, 2'd2);
    settle(40);
    ahb_write(REG_CTRL, 32'h3);
    model.predecode_enable = 1'b1;
    core_cycles(20);

    // X+1 as resident
    uncertain = 1'b1;
    fetch_now(sy, 1'b0, r[0]);
    uncertain = 1'b0;
    if (r[0].mark_valid[0] === 1'b1 && r[0].marks[0] === 1'b1) begin
      fail($sformatf("%s: X+1 (slot %0d) reads a start at byte 0 with mark-valid 1 (slice 0 marks %h), although its first start is now byte 1",
                     what, sy, r[0].marks[31:0]));
    end else if (r[0].mark_valid !== 4'h0 || r[0].marks !== '0) begin
      fail($sformatf("%s: X+1 (slot %0d) reads mark-valid %b in half 0 with starts at %s in bytes 0 to 7, expected marks and mark-valid 0, since X+1 is untracked",
                     what, sy, r[0].mark_valid, starts_text(r[0], 1'b0, 0, 7)));
    end

    // X+1 again behind another line, from its stale entry
    send_line(9'd72, fresh_addr(), 2'd2, nop_line());
    settle(40);
    send_line(sy, x + 46'd1, 2'd2, nop_line());
    settle(40);
    uncertain = 1'b1;
    fetch_now(sy, 1'b0, r[0]);
    fetch_now(sy, 1'b1, r[1]);
    uncertain = 1'b0;
    if (r[0].mark_valid[0] === 1'b1 && r[0].marks[0] === 1'b1) begin
      fail($sformatf("%s: X+1 filled again behind another line reads a start at byte 0 with mark-valid 1 (slice 0 marks %h), although its first start is byte 1",
                     what, r[0].marks[31:0]));
    end else if ({r[1].mark_valid, r[0].mark_valid} !== 8'h00) begin
      fail($sformatf("%s: X+1 filled again behind another line reads mark-valid %b with starts at %s in bytes 0 to 7, expected mark-valid clear, since its carry table entry is stale",
                     what, {r[1].mark_valid, r[0].mark_valid}, starts_text(r[0], 1'b0, 0, 7)));
    end

    // X written again with predecode enabled
    if (form == 0) begin
      send_line(sx, x, 2'd2, stored);
      send_line(sy, x + 46'd1, 2'd2, nop_line());
      settle(40);
    end else begin
      send_store(sx, x, 3'd7, 8'h80, 64'hB000_0000_0000_0000, 2'd2);
      settle(80);
    end
    uncertain = 1'b1;
    fetch_now(sy, 1'b0, r[0]);
    uncertain = 1'b0;
    if (r[0].mark_valid[0] !== 1'b1 || r[0].marks[31:0] !== 32'h1111_1110) begin
      fail($sformatf("%s: after X was written again with predecode enabled, slice 0 of X+1 reads marks %h with mark-valid %b (starts at %s), expected 11111110 with mark-valid 1",
                     what, r[0].marks[31:0], r[0].mark_valid[0], starts_text(r[0], 1'b0, 0, 7)));
    end
    expect_version(sy, {what, ", X+1 after X was written again"});
    expect_version(sx, {what, ", X written again"});
  endtask

  task automatic predecode_off_store();
    for (int form = 0; form < 2; form++) predecode_off_store_case(form);
    check_all_slots();
    check_counters(2);
  endtask

  // P at a-1 ends with 8B, and A at a holds B0 throughout. ModRM B0 takes a disp32, so P's last
  // instruction ends at byte 5 of A, A starts at 5, 7, ..., 63 and its carry out is the offset 1. A
  // is written with predecode disabled, and A+1 is the next line, with predecode enabled. The table
  // has no entry for a+1, so only A's carry out gives A+1 its start at byte 1. In form 0 P has no
  // paired successor and the entry for a holds a continuation. In form 1 P was decoded with A
  // behind it and the entry holds the offset 5. A+1 is filled first there, so that later lines
  // replace its entry before the one for a.
  task automatic predecode_off_carry_case(int form);
    bit [45:0] a = fresh_addr(4) + 46'd1;
    bit [511:0] tail = put(nop_line(), 63, '{8'h8B});
    bit [511:0] line = {64{8'hB0}};
    string what = "A+1 behind A written with predecode disabled, offset carry into A";
    response_t r;
    int e;
    if (form == 0) what = "A+1 behind A written with predecode disabled, continuation carry into A";
    do_flush();
    if (form == 0) begin
      // P alone, then a line elsewhere
      send_line(9'd80, a - 46'd1, 2'd2, tail);
      settle(40);
      send_line(9'd82, a + 46'h4000, 2'd2, nop_line());
      settle(40);
    end else begin
      // A+1, then P and A, then lines until the entry for a+1 is replaced
      send_line(9'd83, a + 46'd1, 2'd2, nop_line());
      send_line(9'd80, a - 46'd1, 2'd2, tail);
      send_line(9'd81, a, 2'd2, line);
      settle(40);
      for (int i = 0; i < 12 && model.find(a + 46'd1) >= 0; i++) begin
        send_line(9'(84 + i), fresh_addr(), 2'd2, nop_line());
        core_cycles(2);
      end
      settle(40);
    end
    e = model.find(a);
    if (e < 0 || model.find(a + 46'd1) >= 0 || model.entries[e].carry.cont != (form == 0) ||
        model.entries[e].carry.offset != (form == 0 ? 4'd0 : 4'd5)) begin
      fail($sformatf("%s: bench error, the table does not hold the carry into A alone", what));
      return;
    end

    // A with predecode disabled
    ahb_write(REG_CTRL, 32'h2);
    model.predecode_enable = 1'b0;
    core_cycles(20);
    send_line(9'd81, a, 2'd2, line);
    settle(40);
    ahb_write(REG_CTRL, 32'h3);
    model.predecode_enable = 1'b1;
    core_cycles(20);

    // A+1 next
    send_line(9'd83, a + 46'd1, 2'd2, nop_line());
    settle(40);
    uncertain = 1'b1;
    fetch_now(9'd83, 1'b0, r);
    uncertain = 1'b0;
    if (r.mark_valid[0] === 1'b1 && r.marks[0] === 1'b1) begin
      fail($sformatf("%s: slot 83 reads a start at byte 0 with mark-valid 1 (slice 0 marks %h), expected the first start at byte 1 from the carry out of A",
                     what, r.marks[31:0]));
    end else if (r.mark_valid[0] !== 1'b1 || r.marks[31:0] !== 32'h1111_1110) begin
      fail($sformatf("%s: slice 0 of slot 83 reads marks %h with mark-valid %b (starts at %s), expected 11111110 with mark-valid 1",
                     what, r.marks[31:0], r.mark_valid[0], starts_text(r, 1'b0, 0, 7)));
    end
    expect_version(9'd83, what);
  endtask

  task automatic predecode_off_carry();
    for (int form = 0; form < 2; form++) predecode_off_carry_case(form);
    check_all_slots();
    check_counters(2);
  endtask

  // The six cases above, the hang last, since nothing can follow it
  task automatic fault_cases();
    predecode_off_fill();
    store_successor();
    carried_store();
    predecode_off_store();
    predecode_off_carry();
    store_queue_full();
  endtask

  task automatic run_regs();
    bit [31:0] rdata;
    bit error;
    bit [45:0] x;
    bit [8:0] s0;
    bit [8:0] s1;
    bit [511:0] line = put(nop_line(), 57, '{8'h48, 8'hB8, 8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h07});
    snapshot_t s;

    // Reset values and read-back
    expect_reg(REG_ID, ID_VALUE);
    expect_reg(REG_CTRL, 32'h3, 32'h3);
    expect_reg(REG_CMD, 32'h0, 32'h3);
    expect_reg(REG_STATUS, 32'h0, 32'h7);
    ahb_write(REG_CTRL, 32'h2);
    expect_reg(REG_CTRL, 32'h2, 32'h3);
    ahb_write(REG_CTRL, 32'h1);
    expect_reg(REG_CTRL, 32'h1, 32'h3);
    ahb_write(REG_CTRL, 32'h3);
    expect_reg(REG_CTRL, 32'h3, 32'h3);
    ahb_write(REG_ID, 32'h0);
    expect_reg(REG_ID, ID_VALUE);
    ahb_write(REG_CMD, 32'h0);
    expect_reg(REG_CMD, 32'h0, 32'h3);

    // Unmapped offsets and sizes other than word
    for (int i = 0; i < 4; i++) begin
      bit [11:0] offset = i == 0 ? 12'h02C : i == 1 ? 12'h100 : i == 2 ? 12'hFFC : 12'h800;
      ahb_write(offset, 32'hFFFF_FFFF);
      expect_reg(offset, 32'h0);
    end
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      ahb_access(1'b0, REG_ID, 32'd0, 3'(size), rdata, error);
      if (!error) fail($sformatf("read with HSIZE %0d gave OKAY", size));
      ahb_access(1'b1, REG_CTRL, 32'h0, 3'(size), rdata, error);
      if (!error) fail($sformatf("write with HSIZE %0d gave OKAY", size));
    end
    expect_reg(REG_CTRL, 32'h3, 32'h3);

    // Snapshot of known traffic
    s0 = fresh_slot();
    send_line(s0, fresh_addr(), 2'd2, nop_line());
    send_line(fresh_slot(), fresh_addr(), 2'd2, put(nop_line(), 3, '{8'h66, 8'h66, 8'h66, 8'h66, 8'h66, 8'h66, 8'h90}));
    send_store(s0, model.latest(s0).addr, 3'd4, 8'hFF, {2{32'h9090_9090}}, 2'd2);
    settle(60);
    check_all_slots();
    core_cycles(20);
    check_counters(2);

    // Flush: a carry of 3 for x+1 is gone afterwards
    x = fresh_addr(2);
    send_line(fresh_slot(), x, 2'd2, line);
    core_cycles(40);
    do_flush();
    expect_reg(REG_CMD, 32'h0, 32'h3);
    send_line(fresh_slot(), fresh_addr(), 2'd2, nop_line());
    s1 = fresh_slot();
    send_line(s1, x + 46'd1, 2'd2, nop_line());
    core_cycles(60);
    expect_start(s1, 0, 1'b1, "after a flush");

    // Case 6: a fabric reset alone does not flush
    x = fresh_addr(2);
    send_line(fresh_slot(), x, 2'd2, line);
    core_cycles(40);
    fabric_reset();
    expect_reg(REG_CTRL, 32'h3, 32'h3);
    core_cycles(20);
    send_line(fresh_slot(), fresh_addr(), 2'd2, nop_line());
    s1 = fresh_slot();
    send_line(s1, x + 46'd1, 2'd2, nop_line());
    core_cycles(60);
    expect_start(s1, 3, 1'b1, "case 6, carry kept over a fabric reset");
    expect_start(s1, 0, 1'b0, "case 6, byte 0");

    // DR7: predecode disabled, core reset alone, the core copy follows the register again
    ahb_write(REG_CTRL, 32'h2);
    core_cycles(20);
    core_reset();
    ahb_read(REG_STATUS, rdata);
    core_cycles(30);
    expect_reg(REG_CTRL, 32'h2, 32'h3);
    expect_reg(REG_STATUS, 32'h0, 32'h1);
    model.predecode_enable = 1'b0;
    s0 = fresh_slot();
    send_line(s0, fresh_addr(), 2'd2, nop_line());
    core_cycles(60);
    expect_mark_valid(s0, 8'h00, "predecode disabled after a core reset");

    // Core in reset: STATUS shows it and writes of CMD get ERROR
    fork
      core_reset(40);
      begin
        #8;
        ahb_read(REG_STATUS, rdata);
        if (!rdata[0]) fail("STATUS does not show the core in reset");
        ahb_write(REG_CMD, 32'h1, 1'b1);
        ahb_write(REG_CMD, 32'h2, 1'b1);
        ahb_write(REG_CTRL, 32'h2);
      end
    join
    core_cycles(30);
    expect_reg(REG_STATUS, 32'h0, 32'h7);
    expect_reg(REG_CMD, 32'h0, 32'h3);

    // Fabric reset alone returns the control bits to enabled
    fabric_reset();
    model.predecode_enable = 1'b1;
    expect_reg(REG_CTRL, 32'h3, 32'h3);
    core_cycles(20);
    s0 = fresh_slot();
    send_line(s0, fresh_addr(), 2'd2, nop_line());
    core_cycles(60);
    expect_mark_valid(s0, 8'hFF, "predecode enabled after a fabric reset");
    expect_start(s0, 0, 1'b1, "predecode enabled after a fabric reset");

    // Parity check disabled changes nothing on rows written by the unit
    ahb_write(REG_CTRL, 32'h1);
    core_cycles(20);
    check_all_slots();
    ahb_write(REG_CTRL, 32'h3);
    core_cycles(20);
    check_counters(2);
  endtask

  // Fill, store and fetch traffic until stop is set
  task automatic traffic();
    bit [511:0] data [$];
    bit [63:0] starts [$];
    while (!traffic_stop) begin
      bit [45:0] a = fresh_addr(4);
      make_stream(4, 2'd2, data, starts);
      for (int l = 0; l < 4 && !traffic_stop; l++) begin
        bit [8:0] s = fresh_slot();
        send_line(s, a + 46'(l), 2'd2, data[l]);
        fetch_pool.push_back(s);
      end
    end
  endtask

  // Edges of core_clk after the release of core_rst_n until each ready output is high
  task automatic ready_edges(int earliest, int latest);
    int edges [3] = '{0, 0, 0};
    for (int n = 1; n <= 8; n++) begin
      @(posedge core_clk);
      #0.01;
      if (edges[0] == 0 && fill_ready === 1'b1) edges[0] = n;
      if (edges[1] == 0 && inv_ready === 1'b1) edges[1] = n;
      if (edges[2] == 0 && fetch_req_ready === 1'b1) edges[2] = n;
    end
    foreach (edges[i]) begin
      if (edges[i] < earliest || edges[i] > latest) begin
        fail($sformatf("%s rose %0d edges after the reset release, expected %0d to %0d (scan_mode %b)",
                       i == 0 ? "fill_ready" : i == 1 ? "inv_ready" : "fetch_req_ready", edges[i], earliest, latest,
                       scan_mode));
      end
    end
    #0.09;
  endtask

  task automatic run_resets();
    bit [31:0] rdata;
    bit [8:0] s0;
    response_t r;
    int id;

    // Each reset alone in traffic
    for (int kind = 0; kind < 3; kind++) begin
      traffic_stop = 1'b0;
      background_fetch = 1'b1;
      fork
        traffic();
        fetch_background(50);
        begin
          core_cycles(150 + pick(40));
          // Reset between lines, so that the fill side never sends half a line across it
          do begin
            @(posedge core_clk);
            #0.2;
          end while (beat0_open);
          if (kind == 0) core_reset();
          else if (kind == 1) fabric_reset();
          else both_resets();
          core_cycles(100);
          traffic_stop = 1'b1;
          background_fetch = 1'b0;
        end
      join
      settle(60);
      expect_reg(REG_CTRL, 32'h3, 32'h3);
      check_all_slots();
    end

    // First cycle after each reset: requests are held up during the reset
    s0 = fresh_slot();
    send_line(s0, fresh_addr(), 2'd2, nop_line());
    settle(60);
    fork
      core_reset();
      begin
        core_cycles(2);
        fetch_req_valid = 1'b1;
        fetch_req_slot = s0;
        fetch_req_half = 1'b0;
        id = fetch_id;
        do @(posedge core_clk); while (fetch_req_ready !== 1'b1 || core_rst_n !== 1'b1);
        #0.1;
        fetch_req_valid = 1'b0;
      end
    join
    wait_response(id, r);
    fork
      core_reset();
      begin
        bit [45:0] a = fresh_addr();
        core_cycles(2);
        send_line(s0, a, 2'd2, {16{$urandom}});
        send_store(s0, a, 3'd0, 8'hFF, {2{$urandom}}, 2'd2);
      end
    join
    settle(60);
    fetch_now(s0, 1'b1, r);
    fork
      fabric_reset();
      begin
        @(posedge fabric_rst_n);
        ahb_read(REG_ID, rdata);
        if (rdata !== ID_VALUE && rdata !== 32'd0) fail($sformatf("ID reads %h right after fabric reset", rdata));
        ahb_read(REG_ID, rdata);
        ahb_read(REG_ID, rdata);
        if (rdata !== ID_VALUE) fail($sformatf("ID reads %h two accesses after fabric reset", rdata));
      end
    join

    // Minimum-length resets in each cycle of the flush and snapshot handshakes
    do_flush();
    for (int which = 0; which < 3; which++) begin
      for (int handshake = 0; handshake < 2; handshake++) begin
        for (int delay = 0; delay < 14; delay++) begin
          fork
            begin
              @(posedge fabric_clk);
              #0.1;
              ahb_hsel = 1'b1;
              ahb_haddr = REG_CMD;
              ahb_htrans = 2'b10;
              ahb_hwrite = 1'b1;
              ahb_hsize = 3'd2;
              @(posedge fabric_clk);
              #0.1;
              ahb_hsel = 1'b0;
              ahb_htrans = 2'b00;
              ahb_hwrite = 1'b0;
              ahb_hwdata = handshake == 0 ? 32'h1 : 32'h2;
            end
            begin
              repeat (delay + 1) @(posedge fabric_clk);
              if (which == 0) core_reset();
              else if (which == 1) fabric_reset();
              else both_resets();
            end
          join
          core_cycles(40);
          wait_status_clear(32'h6, 60);
          expect_reg(REG_CMD, 32'h0, 32'h3);
        end
        // Both handshakes still work afterwards
        do_flush();
        check_counters(0);
      end
    end

    // Ready outputs after a core reset, through the synchronizer and with scan mode bypassing it
    for (int bypass = 0; bypass < 2; bypass++) begin
      scan_mode = 1'(bypass);
      core_cycles(4);
      core_reset();
      ready_edges(bypass ? 1 : 3, bypass ? 2 : 4);
      scan_mode = 1'b0;
    end
    // The open clock gates loaded the staging registers in every cycle, so start again cleanly
    core_cycles(4);
    core_reset();
    core_cycles(20);
    s0 = fresh_slot();
    send_line(s0, fresh_addr(), 2'd2, nop_line());
    settle(60);
    check_all_slots();
  endtask

  // Main sequence
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    model = new();
    $display("prefix bytes per pass %0d", PREFIX_BYTES);
    if ($test$plusargs("verbose")) model.verbose = 1'b1;
    if ($test$plusargs("ahb_trace")) ahb_trace = 1'b1;


    // Both resets, asserted with an edge so that asynchronous clears act, held for the minimum length and more
    #0.2;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES + 4) @(posedge core_clk);
    #0.3;
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    core_cycles(20);

    case (test_name)
      "workload": run_workload();
      "random": run_random();
      "fetch": run_fetch();
      "decode": run_decode();
      "crossing": slice6_crossings();
      "queued_fetch": begin
        requeue_fetches(9);
        check_all_slots();
      end
      "carry": run_carry();
      "store_queue_full": store_queue_full();
      "predecode_off_fill": predecode_off_fill();
      "store_successor": store_successor();
      "carried_store": carried_store();
      "predecode_off_store": predecode_off_store();
      "predecode_off_carry": predecode_off_carry();
      "admission": run_admission();
      "regs": run_regs();
      "resets": run_resets();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    core_cycles(20);
    if (fetch_q.size() != 0) fail($sformatf("%0d fetch requests never answered", fetch_q.size()));
    if (model.inconsistencies != 0) note("pass emulation differed from sequential decoding on some lines");
    finished = 1'b1;
    $display("test %s seed %0d: %0d core cycles, %0d errors", test_name, seed, cyc, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
