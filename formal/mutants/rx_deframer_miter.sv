module rx_deframer_miter (
  input logic clk,
  input logic flush,
  input logic [7:0] line_data,
  input logic line_valid,
  input logic ev_ready
);
  logic rst_n;
  logic started = 1'b0;
  always_ff @(posedge clk) started <= 1'b1;
  assign rst_n = started;

  logic ready_a, ready_b, valid_a, valid_b;
  logic [1:0] kind_a, kind_b;
  logic [9:0] data_a, data_b;
  logic [57:0] dbg_a, dbg_b;
  // muted, pos, control, skip, in_frag, end_left, crc, in_valid, spare_valid, in_byte, spare_byte, frag_count
  logic [6:0] pos_a;
  logic control_a, skip_a, in_frag_a;
  logic [6:0] count_a, count_b;
  assign pos_a = dbg_a[56:50];
  assign control_a = dbg_a[49];
  assign skip_a = dbg_a[48];
  assign in_frag_a = dbg_a[47];
  assign count_a = dbg_a[6:0];
  assign count_b = dbg_b[6:0];
  rx_deframer a (.clk(clk), .rst_n(rst_n), .scan_en(1'b0), .flush(flush), .line_data(line_data), .line_valid(line_valid),
    .line_ready(ready_a), .ev_valid(valid_a), .ev_kind(kind_a), .ev_data(data_a), .ev_ready(ev_ready), .dbg(dbg_a));
  rx_deframer_mutant b (.clk(clk), .rst_n(rst_n), .scan_en(1'b0), .flush(flush), .line_data(line_data), .line_valid(line_valid),
    .line_ready(ready_b), .ev_valid(valid_b), .ev_kind(kind_b), .ev_data(data_b), .ev_ready(ev_ready), .dbg(dbg_b));

  // the registers without a reset start alike in both copies
  always_comb if (!started) assume (dbg_a[22:7] == dbg_b[22:7]);

  always_comb if (started) begin
    // the ports
    assert (ready_a == ready_b);
    assert (valid_a == valid_b);
    if (valid_a) begin
      assert (kind_a == kind_b);
      assert (data_a == data_b);
    end
    // every register but the count, which may differ only where no fragment is in progress
    assert (dbg_a[57:7] == dbg_b[57:7]);
    assert (!in_frag_a || count_a == count_b);
    // invariants of the parser
    assert (!skip_a || !in_frag_a);
    assert (pos_a == 7'd0 || control_a || skip_a || in_frag_a);
    assert (pos_a <= 7'd64);
  end
endmodule
