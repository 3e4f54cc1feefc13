module tx_line_encoder_miter (
  input logic        clk,
  input logic        flush,
  input logic        desc_push,
  input logic [13:0] desc_push_sn,
  input logic [6:0]  desc_push_len,
  input logic        desc_push_first,
  input logic        desc_push_go,
  input logic        desc_close,
  input logic [6:0]  desc_close_len,
  input logic        desc_close_end,
  input logic        desc_close_abort,
  input logic        desc_go,
  input logic        snoop_valid,
  input logic [31:0] snoop_data,
  input logic [5:0]  wr_count,
  input logic        read_turn,
  input logic        read_slot_held,
  input logic        fill_valid,
  input logic [1:0]  fill_entry,
  input logic [31:0] fill_data,
  input logic        line_ready
);
  logic rst_n;
  logic started = 1'b0;
  always_ff @(posedge clk) started <= 1'b1;
  assign rst_n = started;

  logic [1:0] count_a, count_b;
  logic req_a, req_b, want_a, want_b, valid_a, valid_b;
  logic [4:0] word_a, word_b;
  logic [1:0] entry_a, entry_b;
  logic [5:0] fetch_a, fetch_b;
  logic [7:0] data_a, data_b;
  logic [218:0] dbg_a, dbg_b;

  tx_line_encoder a (.clk(clk), .rst_n(rst_n), .scan_en(1'b0), .flush(flush), .desc_push(desc_push),
    .desc_push_sn(desc_push_sn), .desc_push_len(desc_push_len), .desc_push_first(desc_push_first), .desc_push_go(desc_push_go),
    .desc_close(desc_close), .desc_close_len(desc_close_len), .desc_close_end(desc_close_end),
    .desc_close_abort(desc_close_abort), .desc_go(desc_go), .desc_count(count_a), .snoop_valid(snoop_valid),
    .snoop_data(snoop_data), .wr_count(wr_count), .read_turn(read_turn), .read_slot_held(read_slot_held),
    .read_req(req_a), .read_word(word_a), .read_entry(entry_a), .fill_valid(fill_valid), .fill_entry(fill_entry),
    .fill_data(fill_data), .fetch_count(fetch_a), .want_phase(want_a), .line_ready(line_ready), .line_valid(valid_a),
    .line_data(data_a), .dbg(dbg_a));
  tx_line_encoder_mutant b (.clk(clk), .rst_n(rst_n), .scan_en(1'b0), .flush(flush), .desc_push(desc_push),
    .desc_push_sn(desc_push_sn), .desc_push_len(desc_push_len), .desc_push_first(desc_push_first), .desc_push_go(desc_push_go),
    .desc_close(desc_close), .desc_close_len(desc_close_len), .desc_close_end(desc_close_end),
    .desc_close_abort(desc_close_abort), .desc_go(desc_go), .desc_count(count_b), .snoop_valid(snoop_valid),
    .snoop_data(snoop_data), .wr_count(wr_count), .read_turn(read_turn), .read_slot_held(read_slot_held),
    .read_req(req_b), .read_word(word_b), .read_entry(entry_b), .fill_valid(fill_valid), .fill_entry(fill_entry),
    .fill_data(fill_data), .fetch_count(fetch_b), .want_phase(want_b), .line_ready(line_ready), .line_valid(valid_b),
    .line_data(data_b), .dbg(dbg_b));

  // frag_active, pre_idle, cw_active, octet, short_start, head_done, queue_count, q_done, queue_head
  logic fa_a, fa_b, pre_a, cw_a, done_a, head_a;
  logic [6:0] octet_a, short_a;
  logic [1:0] qc_a, qd_a;
  logic open_done;
  assign fa_a = dbg_a[218];
  assign fa_b = dbg_b[218];
  assign pre_a = dbg_a[217];
  assign cw_a = dbg_a[216];
  assign octet_a = dbg_a[215:209];
  assign short_a = dbg_a[208:202];
  assign done_a = dbg_a[201];
  assign qc_a = dbg_a[200:199];
  assign qd_a = dbg_a[198:197];
  assign head_a = dbg_a[196];
  assign open_done = (qd_a[head_a] & (qc_a == 2'd2)) ? qd_a[~head_a] : qd_a[head_a];

  // the splitter: F of 64 to 89, a push only into a free descriptor, a close only of an open one
  always_comb begin
    assume (desc_push_len >= 7'd64 && desc_push_len <= 7'd89);
    if (started) begin
      assume (!desc_push || qc_a != 2'd2);
      assume (!desc_close || (qc_a != 2'd0 && !open_done));
    end
  end

  // the entries without a reset start alike in both copies
  always_comb if (!started) assume (dbg_a[95:0] == dbg_b[95:0]);

  always_comb if (started) begin
    assert (count_a == count_b && req_a == req_b && want_a == want_b && valid_a == valid_b);
    assert (word_a == word_b && entry_a == entry_b && fetch_a == fetch_b && data_a == data_b);
    assert (dbg_a[217:0] == dbg_b[217:0]);
  end
endmodule
