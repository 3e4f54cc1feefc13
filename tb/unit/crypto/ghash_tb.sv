`timescale 1ns / 10ps

module ghash_tb #(
  parameter int GHASH_DIGIT = 32
);

  localparam int STEPS = (128 + GHASH_DIGIT - 1) / GHASH_DIGIT;
  localparam int OPERATIONS = 300;

  logic         clk;
  logic         rst_n = 1'b0;
  int           cycle;
  int           errors;
  int           checked;

  logic         tx_gh_valid = 1'b0;
  logic         tx_gh_urgent = 1'b0;
  logic         tx_gh_ready;
  logic [2:0]   tx_gh_ctx = '0;
  logic         tx_gh_init = 1'b0;
  logic [127:0] tx_gh_data = '0;
  logic         tx_gh_done;
  logic [2:0]   tx_gh_done_ctx;
  logic [2:0]   tx_gh_acc_ctx;
  logic [127:0] tx_gh_acc;
  logic         rx_gh_valid = 1'b0;
  logic         rx_gh_ready;
  logic         rx_gh_init = 1'b0;
  logic [127:0] rx_gh_data = '0;
  logic         rx_gh_done;
  logic [127:0] rx_gh_acc;

  ghash #(
    .GHASH_DIGIT(GHASH_DIGIT)
  ) dut (.*, .scan_en(1'b0));

  initial begin
    clk = 1'b0;
    forever #4.25 clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // bit-serial reference, NIST SP 800-38D algorithm 1
  function automatic logic [127:0] gf_mult(input logic [127:0] x, input logic [127:0] y);
    logic [127:0] z;
    logic [127:0] v;
    z = '0;
    v = y;
    for (int i = 0; i < 128; i++) begin
      if (x[127 - i]) begin
        z = z ^ v;
      end
      v = v[0] ? ((v >> 1) ^ {8'he1, 120'd0}) : (v >> 1);
    end
    return z;
  endfunction

  function automatic logic [127:0] random_block();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  // reference contexts, updated when a request is taken; one multiplier, so results come in that order
  logic [127:0] model_h[9];
  logic [127:0] model_acc[9];
  logic [127:0] expected[$];
  logic [3:0]   expected_context[$];
  int           done_cycle[$];

  assign tx_gh_acc_ctx = tx_gh_done_ctx;

  initial forever begin
    logic [3:0] context_taken;
    logic [3:0] context_done;
    logic [127:0] acc_done;
    @(posedge clk);
    if ((tx_gh_valid && tx_gh_ready) || (rx_gh_valid && rx_gh_ready)) begin
      context_taken = tx_gh_ready ? {1'b0, tx_gh_ctx} : 4'd8;
      if (tx_gh_ready ? tx_gh_init : rx_gh_init) begin
        model_h[context_taken] = tx_gh_ready ? tx_gh_data : rx_gh_data;
        model_acc[context_taken] = '0;
      end else begin
        model_acc[context_taken] = gf_mult(model_acc[context_taken] ^ (tx_gh_ready ? tx_gh_data : rx_gh_data),
                                           model_h[context_taken]);
        expected.push_back(model_acc[context_taken]);
        expected_context.push_back(context_taken);
      end
    end
    if (tx_gh_done || rx_gh_done) begin
      context_done = tx_gh_done ? {1'b0, tx_gh_done_ctx} : 4'd8;
      acc_done = tx_gh_done ? tx_gh_acc : rx_gh_acc;
      if (tx_gh_done) begin
        done_cycle.push_back(cycle);
      end
      if (expected.size() == 0) begin
        $display("FAIL context %0d done with nothing expected", context_done);
        errors++;
      end else if (context_done != expected_context.pop_front() || acc_done !== expected.pop_front()) begin
        $display("FAIL context %0d accumulator %h", context_done, acc_done);
        errors++;
      end
      checked++;
    end
  end

  task automatic tx_request(input logic [2:0] ctx, input logic init, input logic [127:0] data);
    #1;
    tx_gh_valid = 1'b1;
    tx_gh_ctx = ctx;
    tx_gh_init = init;
    tx_gh_data = data;
    do @(posedge clk); while (!tx_gh_ready);
    #1;
    tx_gh_valid = 1'b0;
  endtask

  task automatic rx_request(input logic init, input logic [127:0] data);
    #1;
    rx_gh_valid = 1'b1;
    rx_gh_init = init;
    rx_gh_data = data;
    do @(posedge clk); while (!rx_gh_ready);
    #1;
    rx_gh_valid = 1'b0;
  endtask

  initial begin
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    for (int c = 0; c < 8; c++) begin
      tx_request(3'(c), 1'b1, random_block());
    end
    rx_request(1'b1, random_block());

    // back to back on one context sets the rate
    done_cycle.delete();
    #1;
    tx_gh_valid = 1'b1;
    tx_gh_ctx = 3'd3;
    tx_gh_init = 1'b0;
    for (int i = 0; i < 10; i++) begin
      tx_gh_data = random_block();
      do @(posedge clk); while (!tx_gh_ready);
      #1;
    end
    tx_gh_valid = 1'b0;
    repeat (2 * STEPS) @(posedge clk);
    for (int i = 1; i < done_cycle.size(); i++) begin
      if (done_cycle[i] - done_cycle[i - 1] != STEPS) begin
        $display("FAIL multiplies %0d cycles apart, expected %0d", done_cycle[i] - done_cycle[i - 1], STEPS);
        errors++;
      end
    end
    $display("GHASH_DIGIT %0d: %0d cycles a multiply", GHASH_DIGIT, done_cycle[1] - done_cycle[0]);

    // random requests from both sides
    fork
      for (int i = 0; i < OPERATIONS; i++) begin
        tx_request(3'($urandom_range(7)), $urandom_range(9) == 0, random_block());
        repeat ($urandom_range(2)) @(posedge clk);
      end
      for (int i = 0; i < OPERATIONS; i++) begin
        rx_request($urandom_range(9) == 0, random_block());
        repeat ($urandom_range(3)) @(posedge clk);
      end
    join
    repeat (3 * STEPS) @(posedge clk);

    if (expected.size() != 0) begin
      $display("FAIL %0d results outstanding", expected.size());
      errors++;
    end
    if (errors == 0) begin
      $display("PASS ghash_tb: %0d multiplies checked against the reference", checked);
    end else begin
      $error("ghash_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #500000;
    $error("ghash_tb: timeout");
    $finish;
  end

endmodule
