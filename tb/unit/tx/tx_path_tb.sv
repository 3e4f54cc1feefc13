`timescale 1ns / 1ps

module tx_path_tb;

  localparam int KS_LATENCY = 13;
  localparam int PN_LATENCY = 2;

  logic clk = 1'b0;
  // starts high, so that the first test gives the reset its falling edge
  logic rst_n = 1'b1;
  always #4.25 clk = ~clk;

  int unsigned cycle = 0;
  logic [15:0] last_desc_count = 16'd0;
  always @(posedge clk) cycle <= cycle + 1;

  // DUT ports
  logic [31:0]  host_tx_tdata = '0;
  logic [3:0]   host_tx_tkeep = '0;
  logic         host_tx_tlast = 1'b0;
  logic [2:0]   host_tx_tdest = '0;
  logic         host_tx_tvalid = 1'b0;
  logic         host_tx_tready;
  logic [63:0]  line_tx_data;
  logic [7:0]   line_tx_valid;
  logic [7:0]   line_tx_ready = 8'hff;
  logic [6:0]   cfg_frag_size = 7'd64;
  logic [7:0]   cfg_line_member = '0;
  logic [23:0]  cfg_line_group = '0;
  logic [63:0]  cfg_line_weight = '0;
  logic [127:0] cfg_line_cost = '0;
  logic [7:0]   cfg_line_cfg_wr = '0;
  logic [7:0]   cfg_tx_an = '0;
  logic [31:0]  cfg_assoc_valid = '0;
  logic [19:0]  cfg_tx_timeout = 20'd65535;
  logic [7:0]   tx_events;
  logic [7:0]   tx_line_down;
  logic [31:0]  tx_assoc_busy;
  logic         tx_job_valid;
  logic         tx_job_ready;
  logic [4:0]   tx_job_assoc;
  logic [127:0] tx_job_block;
  logic         tx_job_urgent;
  logic         tx_ks_valid = 1'b0;
  logic [127:0] tx_ks_data = '0;
  logic         tx_setup_valid;
  logic         tx_setup_ready;
  logic [4:0]   tx_setup_assoc;
  logic         tx_setup_rsp_valid = 1'b0;
  logic [127:0] tx_setup_h = '0;
  logic [31:0]  tx_setup_salt = '0;
  logic         tx_gh_valid;
  logic         tx_gh_ready;
  logic         tx_gh_urgent;
  logic [2:0]   tx_gh_ctx;
  logic         tx_gh_init;
  logic [127:0] tx_gh_data;
  logic         tx_gh_done = 1'b0;
  logic [2:0]   tx_gh_done_ctx = '0;
  logic [2:0]   tx_gh_acc_ctx;
  logic [127:0] tx_gh_acc = '0;
  logic         tx_pn_valid;
  logic         tx_pn_ready;
  logic [4:0]   tx_pn_assoc;
  logic         tx_pn_rsp_valid = 1'b0;
  logic [63:0]  tx_pn_rsp_pn = '0;
  logic         tx_pn_rsp_exhausted = 1'b0;
  logic [31:0]  txf_bist_qa;
  logic [31:0]  txf_bist_qb;
  logic         mb_en = 1'b0;
  logic [1:0]   mb_men = 2'b00;
  logic         mb_wen = 1'b0;
  logic         mb_ren = 1'b0;
  logic [7:0]   mb_addr = '0;
  logic [31:0]  mb_din = '0;

  tx_path dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .host_tx_tdata(host_tx_tdata),
    .host_tx_tkeep(host_tx_tkeep),
    .host_tx_tlast(host_tx_tlast),
    .host_tx_tdest(host_tx_tdest),
    .host_tx_tvalid(host_tx_tvalid),
    .host_tx_tready(host_tx_tready),
    .line_tx_data(line_tx_data),
    .line_tx_valid(line_tx_valid),
    .line_tx_ready(line_tx_ready),
    .cfg_frag_size(cfg_frag_size),
    .cfg_line_member(cfg_line_member),
    .cfg_line_group(cfg_line_group),
    .cfg_line_weight(cfg_line_weight),
    .cfg_line_cost(cfg_line_cost),
    .cfg_line_cfg_wr(cfg_line_cfg_wr),
    .cfg_tx_an(cfg_tx_an),
    .cfg_assoc_valid(cfg_assoc_valid),
    .cfg_tx_timeout(cfg_tx_timeout),
    .tx_events(tx_events),
    .tx_line_down(tx_line_down),
    .tx_assoc_busy(tx_assoc_busy),
    .tx_job_valid(tx_job_valid),
    .tx_job_ready(tx_job_ready),
    .tx_job_assoc(tx_job_assoc),
    .tx_job_block(tx_job_block),
    .tx_job_urgent(tx_job_urgent),
    .tx_ks_valid(tx_ks_valid),
    .tx_ks_data(tx_ks_data),
    .tx_setup_valid(tx_setup_valid),
    .tx_setup_ready(tx_setup_ready),
    .tx_setup_assoc(tx_setup_assoc),
    .tx_setup_rsp_valid(tx_setup_rsp_valid),
    .tx_setup_h(tx_setup_h),
    .tx_setup_salt(tx_setup_salt),
    .tx_gh_valid(tx_gh_valid),
    .tx_gh_ready(tx_gh_ready),
    .tx_gh_urgent(tx_gh_urgent),
    .tx_gh_ctx(tx_gh_ctx),
    .tx_gh_init(tx_gh_init),
    .tx_gh_data(tx_gh_data),
    .tx_gh_done(tx_gh_done),
    .tx_gh_done_ctx(tx_gh_done_ctx),
    .tx_gh_acc_ctx(tx_gh_acc_ctx),
    .tx_gh_acc(tx_gh_acc),
    .tx_pn_valid(tx_pn_valid),
    .tx_pn_ready(tx_pn_ready),
    .tx_pn_assoc(tx_pn_assoc),
    .tx_pn_rsp_valid(tx_pn_rsp_valid),
    .tx_pn_rsp_pn(tx_pn_rsp_pn),
    .tx_pn_rsp_exhausted(tx_pn_rsp_exhausted),
    .mb_en(mb_en),
    .mb_men(mb_men),
    .mb_wen(mb_wen),
    .mb_ren(mb_ren),
    .mb_addr(mb_addr),
    .mb_din(mb_din),
    .mb_bm(32'hffff_ffff),
    .txf_bist_qa(txf_bist_qa),
    .txf_bist_qb(txf_bist_qb)
  );

  int errors = 0;

  function automatic void fail(string msg);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, msg);
    end
  endfunction

  bit trace = 0;

  // stand-in functions, easy to recompute in the model below
  function automatic logic [127:0] ks_fn(logic [127:0] block, logic [4:0] assoc);
    return {block[119:0], block[127:120]} ^ {16{3'b101, assoc}};
  endfunction

  function automatic logic [127:0] h_fn(logic [4:0] assoc);
    return {4{32'h1234_5678 ^ {4{3'b0, assoc}}}};
  endfunction

  function automatic logic [31:0] salt_fn(logic [4:0] assoc);
    return 32'hc0de_0000 | 32'(assoc);
  endfunction

  function automatic logic [127:0] gmul_fn(logic [127:0] x, logic [127:0] h);
    return {x[126:0], x[127]} ^ h ^ (x >> 3);
  endfunction

  function automatic logic [15:0] crc16(byte unsigned b[$]);
    logic [15:0] c;
    c = 16'hffff;
    foreach (b[i]) begin
      for (int k = 7; k >= 0; k--) begin
        if (c[15] ^ b[i][k]) begin
          c = {c[14:0], 1'b0} ^ 16'h1021;
        end else begin
          c = {c[14:0], 1'b0};
        end
      end
    end
    return c;
  endfunction

  // keystream engine: one block per 10 cycles, urgent TX first, else TX and RX
  // alternate; a job is taken only in the cycle the engine starts it
  bit rx_load = 0;
  int unsigned engine_free = 0;
  bit last_tx = 0;
  int unsigned ks_due[$];
  logic [127:0] ks_val[$];
  int tx_blocks = 0;
  int rx_blocks = 0;
  int urgent_wait_max = 0;
  int unsigned urgent_since = 0;
  bit urgent_seen = 0;

  always_comb begin
    tx_job_ready = 1'b0;
    if ((cycle >= engine_free) & tx_job_valid) begin
      tx_job_ready = tx_job_urgent | ~rx_load | ~last_tx;
    end
  end

  // engine turns that TX was offered but left empty while it still had jobs queued
  int tx_turns_missed = 0;
  always @(posedge clk) begin
    if ((cycle >= engine_free) & (~rx_load | ~last_tx) & ~tx_job_valid
        & ((dut.u_ingress.age_count != 0) | (dut.u_ingress.end_tag != 0))) begin
      tx_turns_missed++;
      if (trace) $display("%0d missed turn: units %0d pn_ok %b salt_ok %b", cycle,
        dut.u_ingress.age_count, dut.u_ingress.pn_ok, dut.u_ingress.salt_ok);
    end
  end

  always @(posedge clk) begin
    if (cycle >= engine_free) begin
      if (tx_job_valid & tx_job_ready) begin
        engine_free <= cycle + 10;
        last_tx <= 1;
        tx_blocks++;
        ks_due.push_back(cycle + KS_LATENCY);
        ks_val.push_back(ks_fn(tx_job_block, tx_job_assoc));
      end else if (rx_load) begin
        engine_free <= cycle + 10;
        last_tx <= 0;
        rx_blocks++;
      end
    end
    tx_ks_valid <= 1'b0;
    if (ks_due.size() != 0) begin
      if (ks_due[0] == cycle + 1) begin
        tx_ks_valid <= 1'b1;
        tx_ks_data <= ks_val[0];
        void'(ks_due.pop_front());
        void'(ks_val.pop_front());
      end
    end
    if (tx_job_valid & tx_job_urgent & ~urgent_seen) begin
      urgent_seen <= 1;
      urgent_since <= cycle;
    end
    if (tx_job_valid & tx_job_ready & urgent_seen) begin
      urgent_seen <= 0;
      if (int'(cycle - urgent_since) > urgent_wait_max) begin
        urgent_wait_max = int'(cycle - urgent_since);
      end
    end
  end

  // set-up reads
  int setup_latency = 3;
  int unsigned setup_due[$];
  logic [4:0] setup_assoc_q[$];
  assign tx_setup_ready = 1'b1;

  always @(posedge clk) begin
    if (tx_setup_valid & tx_setup_ready) begin
      setup_due.push_back(cycle + setup_latency);
      setup_assoc_q.push_back(tx_setup_assoc);
    end
    tx_setup_rsp_valid <= 1'b0;
    if (setup_due.size() != 0) begin
      if (setup_due[0] == cycle + 1) begin
        tx_setup_rsp_valid <= 1'b1;
        tx_setup_h <= h_fn(setup_assoc_q[0]);
        tx_setup_salt <= salt_fn(setup_assoc_q[0]);
        void'(setup_due.pop_front());
        void'(setup_assoc_q.pop_front());
      end
    end
  end

  // GHASH: 4 cycles a multiply (digit of 32) unless +gh_cycles says otherwise, shared
  // with an optional RX load that alternates with TX
  bit rx_gh_load = 0;
  int unsigned gh_cycles = 4;
  int unsigned gh_free = 0;
  bit gh_last_tx = 0;
  logic [127:0] gh_h [8];
  logic [127:0] gh_acc [8];
  int unsigned gh_done_at = 0;
  logic [2:0] gh_done_ctx_q = '0;
  logic [127:0] gh_pending = '0;

  always_comb begin
    tx_gh_ready = 1'b0;
    if ((cycle >= gh_free) & tx_gh_valid) begin
      tx_gh_ready = ~rx_gh_load | ~gh_last_tx | tx_gh_urgent;
    end
  end

  always @(posedge clk) begin
    tx_gh_done <= 1'b0;
    if (cycle >= gh_free) begin
      if (tx_gh_valid & tx_gh_ready) begin
        if (tx_gh_init) begin
          gh_h[tx_gh_ctx] <= tx_gh_data;
          gh_acc[tx_gh_ctx] <= '0;
          gh_free <= cycle + 1;
        end else begin
          gh_free <= cycle + gh_cycles;
          gh_done_at <= cycle + gh_cycles;
          gh_done_ctx_q <= tx_gh_ctx;
          gh_pending <= gmul_fn(gh_acc[tx_gh_ctx] ^ tx_gh_data, gh_h[tx_gh_ctx]);
          gh_last_tx <= 1;
        end
      end else if (rx_gh_load & ~tx_gh_urgent) begin
        gh_free <= cycle + gh_cycles;
        gh_last_tx <= 0;
      end
    end
    if ((gh_done_at != 0) & (cycle + 1 == gh_done_at)) begin
      gh_acc[gh_done_ctx_q] <= gh_pending;
      tx_gh_done <= 1'b1;
      tx_gh_done_ctx <= gh_done_ctx_q;
    end
    tx_gh_acc <= gh_acc[tx_gh_acc_ctx];
  end

  // packet numbers
  logic [63:0] pn_next [32];
  bit pn_exhausted [32];
  int unsigned pn_due[$];
  logic [4:0] pn_assoc_q[$];
  assign tx_pn_ready = 1'b1;

  always @(posedge clk) begin
    if (tx_pn_valid & tx_pn_ready) begin
      pn_due.push_back(cycle + PN_LATENCY);
      pn_assoc_q.push_back(tx_pn_assoc);
    end
    tx_pn_rsp_valid <= 1'b0;
    if (pn_due.size() != 0) begin
      if (pn_due[0] == cycle + 1) begin
        logic [4:0] a;
        a = pn_assoc_q[0];
        tx_pn_rsp_valid <= 1'b1;
        tx_pn_rsp_pn <= pn_next[a];
        tx_pn_rsp_exhausted <= pn_exhausted[a];
        if (~pn_exhausted[a]) begin
          if (pn_next[a] == 64'hffff_ffff_ffff_ffff) begin
            pn_exhausted[a] = 1;
          end else begin
            pn_next[a] = pn_next[a] + 64'd1;
          end
        end
        void'(pn_due.pop_front());
        void'(pn_assoc_q.pop_front());
      end
    end
  end

  // events
  int event_count [5];
  always @(posedge clk) begin
    if (rst_n) begin
      for (int k = 0; k < 5; k++) begin
        if (tx_events[k]) begin
          event_count[k]++;
        end
      end
    end
  end

  // line decoder
  typedef struct {
    int line;
    int sn;
    bit start;
    bit last;
    int status;
    byte unsigned data[$];
    int unsigned ct_cycle;
  } frag_t;

  localparam int ST_GOOD = 0;
  localparam int ST_ABORT = 1;
  localparam int ST_BAD = 2;

  frag_t frags [8][int];
  int frag_count [8];
  int unsigned down_at [8];
  int line_frags [8];
  int ready_mode [8];
  bit allow_loss = 0;

  int cw_pos [8];
  bit cw_ctrl [8];
  bit in_frag [8];
  bit pre_s [8];
  bit after_end [8];
  bit idle_rest [8];
  int end_left [8];
  byte unsigned collect [8][$];
  int unsigned ct_cycle_of [8];

  function automatic int group_of(int n);
    return int'(cfg_line_group[3*n +: 3]);
  endfunction

  function automatic void finish_frag(int n);
    frag_t f;
    int len;
    byte unsigned head[$];
    logic [15:0] c;
    logic [15:0] got;
    len = collect[n].size();
    in_frag[n] = 0;
    if (len < 4) begin
      fail($sformatf("line %0d: fragment of %0d octets", n, len));
      collect[n].delete();
      return;
    end
    f.line = n;
    f.sn = {collect[n][0], collect[n][1][7:2]};
    f.start = collect[n][1][1];
    f.last = collect[n][1][0];
    for (int i = 0; i < len - 2; i++) begin
      head.push_back(collect[n][i]);
    end
    for (int i = 2; i < len - 2; i++) begin
      f.data.push_back(collect[n][i]);
    end
    c = crc16(head);
    got = {collect[n][len-2], collect[n][len-1]};
    if (got == ~c) begin
      f.status = ST_GOOD;
    end else if (got == c) begin
      f.status = ST_ABORT;
    end else begin
      f.status = ST_BAD;
    end
    f.ct_cycle = ct_cycle_of[n];
    if (frags[group_of(n)].exists(f.sn)) begin
      fail($sformatf("group %0d: sequence number %0d seen twice", group_of(n), f.sn));
    end
    frags[group_of(n)][f.sn] = f;
    frag_count[group_of(n)]++;
    line_frags[n]++;
    collect[n].delete();
  endfunction

  function automatic void frag_octet(int n, byte unsigned o);
    collect[n].push_back(o);
    if (collect[n].size() == 13) begin
      ct_cycle_of[n] = cycle;
    end
  endfunction

  function automatic void reset_decoder(int n);
    cw_pos[n] = 0;
    in_frag[n] = 0;
    pre_s[n] = 0;
    after_end[n] = 0;
    idle_rest[n] = 0;
    end_left[n] = 0;
    collect[n].delete();
  endfunction

  always @(posedge clk) begin
    for (int n = 0; n < 8; n++) begin
      if (~rst_n) begin
        reset_decoder(n);
      end else if (tx_line_down[n]) begin
        if (cw_pos[n] != 0) begin
          reset_decoder(n);
        end
      end else if (line_tx_valid[n] & line_tx_ready[n]) begin
        byte unsigned o;
        o = line_tx_data[8*n +: 8];
        if (cw_pos[n] == 0) begin
          if (o == 8'h0f) begin
            cw_ctrl[n] = 0;
            if (~in_frag[n]) begin
              fail($sformatf("line %0d: data codeword with no fragment", n));
            end
          end else if (o == 8'hf0) begin
            cw_ctrl[n] = 1;
          end else begin
            fail($sformatf("line %0d: bad sync %02x", n, o));
          end
        end else if (~cw_ctrl[n]) begin
          frag_octet(n, o);
        end else if (cw_pos[n] == 1) begin
          if (o == 8'h50) begin
            if (in_frag[n]) begin
              fail($sformatf("line %0d: start inside a fragment", n));
            end
            in_frag[n] = 1;
          end else if ((o >= 8'h90) & (o <= 8'hcf)) begin
            if (~in_frag[n]) begin
              fail($sformatf("line %0d: end with no fragment", n));
            end
            end_left[n] = int'(o) - 'h90;
            if (end_left[n] == 0) begin
              finish_frag(n);
              after_end[n] = 1;
            end
          end else if (o == 8'h00) begin
            if (in_frag[n]) begin
              fail($sformatf("line %0d: idle inside a fragment", n));
            end
            pre_s[n] = 1;
          end else begin
            fail($sformatf("line %0d: bad control octet %02x", n, o));
          end
        end else if (pre_s[n]) begin
          if (o == 8'h50) begin
            pre_s[n] = 0;
            in_frag[n] = 1;
          end else if (o != 8'h00) begin
            fail($sformatf("line %0d: %02x before start", n, o));
          end
        end else if (end_left[n] != 0) begin
          frag_octet(n, o);
          end_left[n]--;
          if (end_left[n] == 0) begin
            finish_frag(n);
            after_end[n] = 1;
          end
        end else if (after_end[n]) begin
          after_end[n] = 0;
          if (o == 8'h50) begin
            in_frag[n] = 1;
          end else if (o == 8'h00) begin
            idle_rest[n] = 1;
          end else begin
            fail($sformatf("line %0d: %02x after an end", n, o));
          end
        end else if (idle_rest[n]) begin
          if (o != 8'h00) begin
            fail($sformatf("line %0d: %02x in idle fill", n, o));
          end
        end else if (in_frag[n]) begin
          frag_octet(n, o);
        end else begin
          fail($sformatf("line %0d: octet %02x outside any fragment", n, o));
        end
        if (cw_pos[n] == 64) begin
          cw_pos[n] = 0;
          after_end[n] = 0;
          idle_rest[n] = 0;
          pre_s[n] = 0;
          if (end_left[n] != 0) begin
            fail($sformatf("line %0d: end count runs past the codeword", n));
          end
        end else begin
          cw_pos[n]++;
        end
      end else if (~line_tx_valid[n] & ((cw_pos[n] != 0) | in_frag[n])) begin
        fail($sformatf("line %0d: valid fell inside a codeword or fragment", n));
        reset_decoder(n);
      end
    end
  end

  // a valid, once raised, holds with its octet until taken
  logic [63:0] data_before;
  logic [7:0] valid_before;
  logic [7:0] ready_before;
  always @(posedge clk) begin
    for (int n = 0; n < 8; n++) begin
      if (rst_n & valid_before[n] & ~ready_before[n] & ~tx_line_down[n]) begin
        if (~line_tx_valid[n] | (line_tx_data[8*n +: 8] != data_before[8*n +: 8])) begin
          fail($sformatf("line %0d: octet withdrawn while not ready", n));
        end
      end
    end
    data_before <= line_tx_data;
    valid_before <= line_tx_valid;
    ready_before <= line_tx_ready;
  end

  // line ready patterns: 0 always, 1 random half, 2 held low
  always @(negedge clk) begin
    for (int n = 0; n < 8; n++) begin
      case (ready_mode[n])
        0: line_tx_ready[n] = 1'b1;
        1: line_tx_ready[n] = 1'($urandom_range(0, 1));
        default: line_tx_ready[n] = 1'b0;
      endcase
    end
  end

  // expected frames
  typedef struct {
    int group;
    int an;
    int length;
    int kind;
    logic [63:0] pn;
    byte unsigned payload[$];
    byte unsigned secure[$];
    int first_sn;
    int nfrag;
    int unsigned t0;
  } frame_t;

  localparam int K_SEND = 0;
  localparam int K_ABORT = 1;
  localparam int K_DISCARD = 2;
  localparam int K_EXHAUSTED = 3;

  frame_t frames[$];
  int next_sn [8];
  logic [63:0] model_pn [32];

  function automatic void build_secure(ref frame_t f);
    logic [4:0] a;
    logic [31:0] salt;
    logic [127:0] h;
    logic [127:0] acc;
    logic [127:0] block;
    int kept;
    int nblocks;
    a = 5'(f.group * 4 + f.an);
    salt = salt_fn(a);
    h = h_fn(a);
    kept = (f.length > 1600) ? 1600 : f.length;
    f.secure.delete();
    f.secure.push_back(byte'({1'(f.an), 4'd0, 3'(f.group)}));
    f.secure.push_back(8'd0);
    for (int i = 7; i >= 0; i--) begin
      f.secure.push_back(f.pn[8*i +: 8]);
    end
    acc = '0;
    block = {f.secure[0], f.secure[1], f.pn, 48'd0};
    acc = gmul_fn(acc ^ block, h);
    nblocks = (kept + 15) / 16;
    for (int b = 0; b < nblocks; b++) begin
      logic [127:0] ks;
      logic [127:0] ct;
      ks = ks_fn({salt, f.pn, 32'(b + 2)}, a);
      ct = '0;
      for (int i = 0; i < 16; i++) begin
        if (16 * b + i < kept) begin
          byte unsigned c;
          c = f.payload[16 * b + i] ^ ks[127 - 8 * i -: 8];
          f.secure.push_back(c);
          ct[127 - 8 * i -: 8] = c;
        end
      end
      acc = gmul_fn(acc ^ ct, h);
    end
    if (f.kind == K_SEND) begin
      logic [127:0] tag;
      acc = gmul_fn(acc ^ {64'd80, 64'(f.length * 8)}, h);
      tag = acc ^ ks_fn({salt, f.pn, 32'd1}, a);
      for (int i = 0; i < 16; i++) begin
        f.secure.push_back(tag[127 - 8 * i -: 8]);
      end
      f.nfrag = (f.secure.size() + int'(cfg_frag_size) - 1) / int'(cfg_frag_size);
    end else begin
      f.nfrag = (f.secure.size() + int'(cfg_frag_size) - 1) / int'(cfg_frag_size);
    end
  endfunction

  function automatic void add_frame(int g, int length, int kind);
    frame_t f;
    f.group = g;
    f.an = int'(cfg_tx_an[g]);
    f.length = length;
    f.kind = kind;
    for (int i = 0; i < length; i++) begin
      f.payload.push_back(byte'($urandom));
    end
    if ((kind == K_SEND) | (kind == K_ABORT)) begin
      f.pn = model_pn[g * 4 + f.an];
      model_pn[g * 4 + f.an] = model_pn[g * 4 + f.an] + 64'd1;
      build_secure(f);
      f.first_sn = next_sn[g];
      next_sn[g] += f.nfrag;
    end
    frames.push_back(f);
  endfunction

  // host driver: frames are sent in list order; with interleave set, groups take
  // turns at the switch points the interface allows
  bit interleave = 0;
  bit host_gaps = 0;

  // beats are presented at the falling edge and held until taken; the driver is
  // left at the falling edge after the beat is taken, so beats follow back to back
  task automatic send_beat(int g, logic [31:0] d, logic [3:0] k, logic last, output int unsigned taken);
    host_tx_tvalid = 1'b1;
    host_tx_tdest = 3'(g);
    host_tx_tdata = d;
    host_tx_tkeep = k;
    host_tx_tlast = last;
    while (1) begin
      @(posedge clk);
      if (host_tx_tready) begin
        break;
      end
    end
    taken = cycle;
    @(negedge clk);
    host_tx_tvalid = 1'b0;
  endtask

  task automatic send_all(int first, int last);
    int queue [8][$];
    int pos [8];
    int g;
    repeat (12) @(negedge clk);
    for (int i = first; i <= last; i++) begin
      queue[frames[i].group].push_back(i);
    end
    for (int k = 0; k < 8; k++) begin
      pos[k] = 0;
    end
    g = frames[first].group;
    while (1) begin
      int remaining;
      int i;
      int p;
      int n;
      logic [31:0] d;
      logic [3:0] k;
      int unsigned taken;
      bit switch_now;
      remaining = 0;
      for (int q = 0; q < 8; q++) begin
        remaining += queue[q].size();
      end
      if (remaining == 0) begin
        break;
      end
      while (queue[g].size() == 0) begin
        g = (g + 1) % 8;
      end
      i = queue[g][0];
      p = pos[g];
      n = frames[i].length - p;
      if (n > 4) begin
        n = 4;
      end
      d = '0;
      k = '0;
      for (int b = 0; b < n; b++) begin
        d[8*b +: 8] = frames[i].payload[p + b];
        k[b] = 1'b1;
      end
      if (host_gaps & (p >= int'(cfg_frag_size) - 10) & ($urandom_range(0, 3) == 0)) begin
        repeat ($urandom_range(1, 6)) @(negedge clk);
      end
      send_beat(g, d, k, (p + n) == frames[i].length, taken);
      if (p == 0) begin
        frames[i].t0 = taken;
      end
      pos[g] = p + n;
      switch_now = 0;
      if (pos[g] >= frames[i].length) begin
        void'(queue[g].pop_front());
        pos[g] = 0;
        switch_now = 1;
      end else if (interleave & ((pos[g] % 16) == 0) & (pos[g] >= int'(cfg_frag_size) - 10)) begin
        switch_now = 1;
      end
      if (switch_now & interleave) begin
        for (int step = 1; step <= 8; step++) begin
          if (queue[(g + step) % 8].size() != 0) begin
            g = (g + step) % 8;
            break;
          end
        end
      end
    end
  endtask

  // dealing model: least charge, ties to the lowest line; charge at the last byte
  logic [23:0] q_model [8];
  int max_latency = 0;
  int latency_list[$];

  function automatic bit usable_model(int n, int g);
    return cfg_line_member[n] & (cfg_line_weight[8*n +: 8] != 0) & (group_of(n) == g);
  endfunction

  task automatic check_frames(int first, int last, bit check_deal, bit measure);
    int lost;
    lost = 0;
    for (int g = 0; g < 8; g++) begin
      for (int n = 0; n < 8; n++) begin
        q_model[n] = '0;
      end
      for (int i = first; i <= last; i++) begin
        frame_t f;
        byte unsigned got[$];
        bit complete;
        f = frames[i];
        if ((f.group != g) | ((f.kind != K_SEND) & (f.kind != K_ABORT))) begin
          continue;
        end
        complete = 1;
        for (int k = 0; k < f.nfrag; k++) begin
          if (!frags[g].exists(f.first_sn + k)) begin
            complete = 0;
          end
        end
        if (~complete) begin
          lost++;
          if (~allow_loss) begin
            string have;
            have = "";
            for (int k = 0; k < f.nfrag; k++) begin
              have = {have, frags[g].exists(f.first_sn + k) ? "1" : "0"};
            end
            fail($sformatf("frame %0d (group %0d, %0d bytes, sn %0d): fragments missing %s", i, g, f.length, f.first_sn, have));
          end
          continue;
        end
        for (int k = 0; k < f.nfrag; k++) begin
          frag_t x;
          int want_status;
          bit boundary;
          x = frags[g][f.first_sn + k];
          if (x.start != (k == 0)) begin
            fail($sformatf("frame %0d fragment %0d: start bit %0d", i, k, x.start));
          end
          // an abort that falls on a fragment boundary leaves no fragment in progress
          // to end, so the last fragment is a plain full one
          boundary = (f.kind == K_ABORT) & ((f.secure.size() % int'(cfg_frag_size)) == 0);
          if ((x.last != ((k == f.nfrag - 1) & ~boundary)) & ~((f.kind == K_ABORT) & (k == 0))) begin
            fail($sformatf("frame %0d fragment %0d: end bit %0d", i, k, x.last));
          end
          want_status = ((f.kind == K_ABORT) & (k == f.nfrag - 1) & ~boundary) ? ST_ABORT : ST_GOOD;
          if (x.status != want_status) begin
            fail($sformatf("frame %0d fragment %0d: check octets status %0d, expected %0d", i, k, x.status, want_status));
          end
          if ((k != f.nfrag - 1) & (x.data.size() != int'(cfg_frag_size))) begin
            fail($sformatf("frame %0d fragment %0d: %0d bytes", i, k, x.data.size()));
          end
          if (check_deal) begin
            int best;
            best = -1;
            for (int n = 0; n < 8; n++) begin
              if (usable_model(n, g)) begin
                if ((best < 0) || (q_model[n] < q_model[best])) begin
                  best = n;
                end
              end
            end
            if (best != x.line) begin
              fail($sformatf("frame %0d fragment %0d: dealt to line %0d, model says %0d", i, k, x.line, best));
            end
            begin
              bit all_high;
              q_model[x.line] = q_model[x.line] + 24'((x.data.size() + 4) * int'(cfg_line_cost[16*x.line +: 16]));
              all_high = 1;
              for (int n = 0; n < 8; n++) begin
                if (usable_model(n, g) & ~q_model[n][23]) begin
                  all_high = 0;
                end
              end
              if (all_high) begin
                for (int n = 0; n < 8; n++) begin
                  if (usable_model(n, g)) begin
                    q_model[n][23] = 1'b0;
                  end
                end
              end
            end
          end
          foreach (x.data[j]) begin
            got.push_back(x.data[j]);
          end
        end
        if (measure) begin
          int lat;
          lat = int'(frags[g][f.first_sn].ct_cycle - f.t0);
          latency_list.push_back(lat);
          if (lat > max_latency) begin
            max_latency = lat;
          end
        end
        if (f.kind == K_SEND) begin
          if (got.size() != f.secure.size()) begin
            fail($sformatf("frame %0d: %0d secure bytes, expected %0d", i, got.size(), f.secure.size()));
          end else begin
            foreach (got[j]) begin
              if (got[j] != f.secure[j]) begin
                fail($sformatf("frame %0d: secure byte %0d is %02x, expected %02x", i, j, got[j], f.secure[j]));
                if (trace) begin
                  for (int m = j; (m < j + 24) && (m < got.size()); m++) begin
                    $display("   byte %0d got %02x want %02x payload %02x", m, got[m], f.secure[m], (m >= 10 && m - 10 < f.length) ? f.payload[m - 10] : 0);
                  end
                end
                break;
              end
            end
          end
        end else begin
          if (got.size() < f.secure.size()) begin
            fail($sformatf("aborted frame %0d: %0d bytes, expected at least %0d", i, got.size(), f.secure.size()));
          end else begin
            foreach (got[j]) begin
              if ((j < f.secure.size()) ? (got[j] != f.secure[j]) : (got[j] != 0)) begin
                fail($sformatf("aborted frame %0d: byte %0d is %02x", i, j, got[j]));
                break;
              end
            end
          end
        end
      end
    end
    if (allow_loss) begin
      $display("  frames lost to a line going down: %0d", lost);
    end
  endtask

  function automatic string list_text(int v[$]);
    string t;
    t = "";
    foreach (v[i]) begin
      t = {t, $sformatf("%0d ", v[i])};
    end
    return t;
  endfunction

  // configuration helpers
  task automatic set_line(int n, int g, int weight);
    cfg_line_member[n] = weight != 0;
    cfg_line_group[3*n +: 3] = 3'(g);
    cfg_line_weight[8*n +: 8] = 8'(weight);
    cfg_line_cost[16*n +: 16] = (weight == 0) ? 16'd0 : 16'(65535 / weight);
    @(negedge clk);
    cfg_line_cfg_wr[n] = 1'b1;
    @(negedge clk);
    cfg_line_cfg_wr[n] = 1'b0;
  endtask

  task automatic start_test(string name, int frag_size);
    $display("%s", name);
    @(negedge clk);
    rst_n = 1'b0;
    cfg_line_member = '0;
    cfg_line_group = '0;
    cfg_line_weight = '0;
    cfg_line_cost = '0;
    cfg_frag_size = 7'(frag_size);
    cfg_assoc_valid = '0;
    cfg_tx_an = '0;
    rx_load = 0;
    rx_gh_load = 0;
    allow_loss = 0;
    interleave = 0;
    host_gaps = 0;
    for (int n = 0; n < 8; n++) begin
      ready_mode[n] = 0;
      frags[n].delete();
      frag_count[n] = 0;
      line_frags[n] = 0;
      next_sn[n] = 0;
    end
    for (int a = 0; a < 32; a++) begin
      pn_next[a] = 64'd1;
      pn_exhausted[a] = 0;
      model_pn[a] = 64'd1;
    end
    for (int k = 0; k < 5; k++) begin
      event_count[k] = 0;
    end
    frames.delete();
    repeat (3) @(negedge clk);
    if (host_tx_tready | (line_tx_valid != 0)) begin
      fail("ready or valid high in reset");
    end
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
  endtask

  task automatic drain(int cycles);
    int quiet;
    quiet = 0;
    while (quiet < cycles) begin
      @(negedge clk);
      if ((line_tx_valid != 0) | tx_job_valid | tx_gh_valid) begin
        quiet = 0;
      end else begin
        quiet++;
      end
    end
  endtask

  task automatic expect_events(int setup, int discard, int abort_count, int exhausted, int down);
    if ((event_count[0] != setup) | (event_count[1] != discard) | (event_count[2] != abort_count)
        | (event_count[3] != exhausted) | (event_count[4] != down)) begin
      fail($sformatf("events %0d %0d %0d %0d %0d, expected %0d %0d %0d %0d %0d",
                     event_count[0], event_count[1], event_count[2], event_count[3], event_count[4],
                     setup, discard, abort_count, exhausted, down));
    end
    if (tx_assoc_busy != 0) begin
      fail($sformatf("association busy %08x after the traffic", tx_assoc_busy));
    end
  endtask

  // trace of the main handshakes, with +trace
  always @(posedge clk) begin
    if (trace & rst_n) begin
      if (host_tx_tvalid & host_tx_tready) $display("%0d host g%0d %08x last %0d", cycle, host_tx_tdest, host_tx_tdata, host_tx_tlast);
      if (host_tx_tvalid & ~host_tx_tready) $display("%0d host wait g%0d avail %0d free %0d", cycle, host_tx_tdest, dut.u_ingress.avail, dut.u_ingress.free_count);
      if (tx_pn_rsp_valid) $display("%0d pn %0d exh %0d", cycle, tx_pn_rsp_pn, tx_pn_rsp_exhausted);
      if (tx_job_valid & tx_job_ready) $display("%0d job %032x urgent %0d", cycle, tx_job_block, tx_job_urgent);
      if (tx_ks_valid) $display("%0d ks", cycle);
      if (tx_gh_valid & tx_gh_ready) $display("%0d ghash ctx %0d init %0d", cycle, tx_gh_ctx, tx_gh_init);
      if (tx_setup_valid & tx_setup_ready) $display("%0d setup assoc %0d", cycle, tx_setup_assoc);
      if (tx_setup_rsp_valid) $display("%0d setup response", cycle);
      if (dut.desc_push) $display("%0d push line %0d sn %0d first %0d go %0d", cycle, dut.desc_push_line, dut.desc_push_sn, dut.desc_push_first, dut.desc_push_go);
      if (dut.desc_close) $display("%0d close line %0d len %0d end %0d abort %0d", cycle, dut.desc_close_line, dut.desc_close_len, dut.desc_close_end, dut.desc_close_abort);
      if (dut.desc_go) $display("%0d go line %0d", cycle, dut.desc_go_line);
      if (dut.item_push) $display("%0d item kind %0d g%0d block %0d len %0d", cycle, dut.item_kind, dut.item_group, dut.item_block, dut.item_len);
      if (dut.u_splitter.step) $display("%0d drain g%0d kind %0d off %0d part %0d take %0d write %0d close %0d left %0d", cycle, dut.u_splitter.head_group, dut.u_splitter.head_kind, dut.u_splitter.item_offset, dut.u_splitter.op_part, dut.u_splitter.op_take, dut.u_splitter.op_write, dut.u_splitter.op_close, dut.u_splitter.op_left);
      if (dut.u_splitter.data_valid) $display("%0d data block %0d tag %0d word %08x part_next %06x data %032x", cycle, dut.u_splitter.data_block, dut.u_splitter.data_tag, dut.u_splitter.word, dut.u_splitter.part_next, dut.drain_data);
      if (dut.commit_valid) $display("%0d commit g%0d %0d at %0d", cycle, dut.commit_group, dut.commit_bytes, dut.u_splitter.cpos[dut.commit_group]);
      if (dut.end_valid) $display("%0d end g%0d", cycle, dut.end_group);
      if (dut.want != 0) begin
        int g;
        g = 0;
        for (int i = 7; i >= 0; i--) if (dut.want[i]) g = i;
        $display("%0d want %b len %0d ok %b group %0d promised %0d %0d %0d %0d used %0d %0d %0d %0d cpos %0d first %0d nx %0d line %0d/%0d",
          cycle, dut.want, dut.want_len[5*g +: 5], dut.commit_ok, g,
          dut.u_splitter.promised[0], dut.u_splitter.promised[1], dut.u_splitter.promised[2], dut.u_splitter.promised[3],
          dut.u_splitter.line_used[0], dut.u_splitter.line_used[1], dut.u_splitter.line_used[2], dut.u_splitter.line_used[3],
          dut.u_splitter.cpos[g], dut.u_splitter.cf_first[g], dut.u_splitter.nx_ready[g], dut.u_splitter.cf_line[g], dut.u_splitter.nx_line[g]);
      end
      if (dut.u_splitter.deal_state != 0) $display("%0d dealer %0d op %0d group %0d", cycle, dut.u_splitter.deal_state, dut.u_splitter.deal_op, dut.u_splitter.deal_group);
      if (dut.wr_valid) $display("%0d write line %0d word %0d %08x", cycle, dut.wr_line, dut.wr_word, dut.wr_data);
      if (dut.desc_count != last_desc_count) $display("%0d descriptors %04x", cycle, dut.desc_count);
      if (dut.u_ingress.tag_busy) $display("%0d tag busy %0d masked %0d formed %0d group %0d, GHASH end %0d group %0d length %0d reading %0d",
        cycle, dut.u_ingress.tag_busy, dut.u_ingress.tag_masked, dut.u_ingress.tag_formed, dut.u_ingress.tag_group,
        dut.u_ingress.end_busy, dut.u_ingress.end_group_gh, dut.u_ingress.end_len_taken, dut.u_ingress.acc_reading);
      last_desc_count = dut.desc_count;
      for (int n = 0; n < 8; n++) begin
        if (line_tx_valid[n] & line_tx_ready[n]) $display("%0d line %0d octet %02x", cycle, n, line_tx_data[8*n +: 8]);
      end
    end
  end

  // tests
  string only;

  initial begin
    trace = $test$plusargs("trace");
    void'($value$plusargs("gh_cycles=%d", gh_cycles));
    if (!$value$plusargs("test=%s", only)) begin
      only = "all";
    end
    for (int n = 0; n < 8; n++) begin
      ready_mode[n] = 0;
    end

    if ((only == "all") | (only == "basic")) begin
      start_test("basic: two lines of weights 2 and 1, lengths 64 to 1600", 64);
      cfg_assoc_valid[0] = 1'b1;
      set_line(0, 0, 2);
      set_line(1, 0, 1);
      add_frame(0, 64, K_SEND);
      add_frame(0, 65, K_SEND);
      add_frame(0, 100, K_SEND);
      add_frame(0, 250, K_SEND);
      add_frame(0, 1600, K_SEND);
      add_frame(0, 77, K_SEND);
      send_all(0, frames.size() - 1);
      drain(400);
      check_frames(0, frames.size() - 1, 1, 0);
      expect_events(6, 0, 0, 0, 0);
      $display("  fragments on line 0: %0d, line 1: %0d", line_frags[0], line_frags[1]);
    end

    if ((only == "all") | (only == "latency")) begin
      automatic int sizes [4] = '{64, 89, 64, 70};
      automatic int lengths [4] = '{64, 64, 70, 1600};
      start_test("latency: single frames on an idle block", 64);
      cfg_assoc_valid[4] = 1'b1;
      set_line(2, 1, 1);
      set_line(3, 1, 1);
      // the block deals a first fragment ahead of the frame once the lines are set
      repeat (40) @(negedge clk);
      for (int s = 0; s < 4; s++) begin
        cfg_frag_size = 7'(sizes[s]);
        for (int l = 0; l < 4; l++) begin
          add_frame(1, lengths[l], K_SEND);
          send_all(frames.size() - 1, frames.size() - 1);
          drain(200);
        end
      end
      cfg_frag_size = 7'd64;
      for (int s = 0; s < 4; s++) begin
        int base;
        base = s * 4;
        cfg_frag_size = 7'(sizes[s]);
        check_frames(base, base + 3, 0, 1);
      end
      expect_events(16, 0, 0, 0, 0);
      $display("  latencies: %s", list_text(latency_list));
      $display("  FIGURE tx_latency_cycles %0d", max_latency);
      if (max_latency > 27) begin
        fail($sformatf("latency %0d over 27", max_latency));
      end
    end

    if ((only == "all") | (only == "loaded")) begin
      start_test("loaded: RX takes half the engine, every line ready, cut-through must not run dry", 64);
      rx_load = 1;
      cfg_assoc_valid[0] = 1'b1;
      cfg_assoc_valid[8] = 1'b1;
      set_line(0, 0, 1);
      set_line(1, 2, 3);
      set_line(2, 2, 1);
      for (int i = 0; i < 24; i++) begin
        add_frame((i % 3 == 0) ? 2 : 0, 64 + 37 * i, K_SEND);
      end
      send_all(0, frames.size() - 1);
      drain(600);
      check_frames(0, frames.size() - 1, 1, 0);
      expect_events(24, 0, 0, 0, 0);
      $display("  TX blocks %0d, RX blocks %0d, longest wait of an urgent job %0d cycles",
               tx_blocks, rx_blocks, urgent_wait_max);
    end

    if ((only == "all") | (only == "aborts")) begin
      start_test("aborts: 63, 4 and 1601 bytes, then a good frame", 64);
      cfg_assoc_valid[0] = 1'b1;
      set_line(0, 0, 1);
      add_frame(0, 63, K_ABORT);
      add_frame(0, 4, K_ABORT);
      add_frame(0, 1601, K_ABORT);
      add_frame(0, 54, K_ABORT);
      add_frame(0, 200, K_SEND);
      send_all(0, frames.size() - 1);
      drain(400);
      check_frames(0, frames.size() - 1, 1, 0);
      expect_events(5, 0, 4, 0, 0);
      cfg_frag_size = 7'd70;
      frames.delete();
      add_frame(0, 1700, K_ABORT);
      add_frame(0, 100, K_SEND);
      send_all(0, frames.size() - 1);
      drain(400);
      check_frames(0, frames.size() - 1, 1, 0);
    end

    if ((only == "all") | (only == "discard")) begin
      start_test("discard: empty group, invalid association, exhausted association", 64);
      cfg_assoc_valid[0] = 1'b1;
      cfg_assoc_valid[12] = 1'b1;
      cfg_assoc_valid[13] = 1'b1;
      set_line(0, 0, 1);
      set_line(4, 3, 1);
      set_line(5, 4, 1);
      cfg_tx_an[3] = 1'b1;
      pn_next[13] = 64'hffff_ffff_ffff_fffe;
      model_pn[13] = 64'hffff_ffff_ffff_fffe;
      add_frame(2, 100, K_DISCARD);
      add_frame(4, 100, K_DISCARD);
      add_frame(0, 100, K_SEND);
      add_frame(3, 100, K_SEND);
      add_frame(3, 120, K_SEND);
      add_frame(3, 140, K_EXHAUSTED);
      add_frame(3, 64, K_EXHAUSTED);
      add_frame(0, 64, K_SEND);
      send_all(0, frames.size() - 1);
      drain(400);
      check_frames(0, frames.size() - 1, 1, 0);
      expect_events(4, 2, 0, 2, 0);
      if (line_frags[5] != 0) begin
        fail("fragments on the line of a discarded group");
      end
    end

    if ((only == "all") | (only == "linedown")) begin
      start_test("line down: line 5 stops past the timeout and comes back", 64);
      cfg_tx_timeout = 20'd300;
      cfg_assoc_valid[12] = 1'b1;
      set_line(4, 3, 1);
      set_line(5, 3, 1);
      allow_loss = 1;
      ready_mode[5] = 2;
      for (int i = 0; i < 12; i++) begin
        add_frame(3, 300, K_SEND);
      end
      send_all(0, frames.size() - 1);
      drain(400);
      if (tx_line_down != 8'h20) begin
        fail($sformatf("line status %02x, expected 20", tx_line_down));
      end
      check_frames(0, frames.size() - 1, 0, 0);
      begin
        int earlier;
        earlier = line_frags[5];
        ready_mode[5] = 0;
        repeat (4) @(negedge clk);
        if (tx_line_down != 0) begin
          fail("line 5 still down with ready high");
        end
        frames.delete();
        for (int i = 0; i < 6; i++) begin
          add_frame(3, 300, K_SEND);
        end
        send_all(0, frames.size() - 1);
        drain(400);
        check_frames(0, frames.size() - 1, 0, 0);
        if (line_frags[5] == earlier) begin
          fail("no fragment on line 5 after it came back");
        end
      end
      expect_events(18, 0, 0, 0, 1);
      cfg_tx_timeout = 20'd65535;
    end

    if ((only == "all") | (only == "interleave")) begin
      start_test("interleave: two groups switching every 16 bytes, random ready on one line, F = 89", 89);
      cfg_assoc_valid[0] = 1'b1;
      cfg_assoc_valid[5] = 1'b1;
      cfg_tx_an[1] = 1'b1;
      set_line(0, 0, 1);
      set_line(6, 1, 4);
      set_line(7, 1, 1);
      ready_mode[7] = 1;
      interleave = 1;
      host_gaps = 1;
      for (int i = 0; i < 10; i++) begin
        add_frame(i % 2, 80 + 97 * i, K_SEND);
      end
      send_all(0, frames.size() - 1);
      drain(600);
      check_frames(0, frames.size() - 1, 1, 0);
      expect_events(10, 0, 0, 0, 0);
    end

    if ((only == "all") | (only == "stream")) begin
      int unsigned first_job;
      int blocks_before;
      start_test("stream: back-to-back frames of one group of four lines, TX alone, then with RX load", 64);
      cfg_assoc_valid[0] = 1'b1;
      for (int n = 0; n < 4; n++) begin
        set_line(n, 0, 1);
      end
      for (int pass = 0; pass < 2; pass++) begin
        rx_load = pass;
        for (int l = 0; l < 2; l++) begin
          int length;
          length = (l == 0) ? 64 : 1000;
          frames.delete();
          for (int i = 0; i < 12; i++) begin
            add_frame(0, length, K_SEND);
          end
          blocks_before = tx_blocks;
          tx_turns_missed = 0;
          fork
            send_all(0, frames.size() - 1);
            begin
              wait (tx_job_valid);
              first_job = cycle;
            end
          join
          wait (tx_blocks - blocks_before == 12 * ((length + 15) / 16 + 1));
          $display("  %0s, %0d-byte frames: %0d blocks in %0d cycles (%0.2f cycles a TX block), TX turns missed with jobs queued: %0d",
                   (pass == 0) ? "TX alone" : "RX loaded", length, tx_blocks - blocks_before, cycle - first_job,
                   real'(cycle - first_job) / real'(tx_blocks - blocks_before), tx_turns_missed);
          // a group's next frame waits for the tag of the one before, which may cost
          // one TX turn at each frame boundary
          if ((pass == 1) & (tx_turns_missed > frames.size())) begin
            fail("TX left its engine turn empty with jobs queued under RX load");
          end
          if ((pass == 0) & (length == 1000) & (real'(cycle - first_job) > 10.5 * real'(tx_blocks - blocks_before))) begin
            fail("TX alone did not keep the engine busy on long frames");
          end
          drain(300);
          check_frames(0, frames.size() - 1, 0, 0);
        end
      end
    end

    if ((only == "all") | (only == "lines")) begin
      start_test("lines: eight one-line groups, four lines ready, four at random", 72);
      for (int g = 0; g < 8; g++) begin
        cfg_assoc_valid[4 * g] = 1'b1;
        set_line(g, g, 1 + g);
        ready_mode[g] = (g >= 4) ? 1 : 0;
      end
      interleave = 1;
      for (int i = 0; i < 40; i++) begin
        add_frame(i % 8, 64 + ((i * 53) % 400), K_SEND);
      end
      send_all(0, frames.size() - 1);
      drain(800);
      check_frames(0, frames.size() - 1, 1, 0);
      expect_events(40, 0, 0, 0, 0);
    end

    if ((only == "all") | (only == "crowd")) begin
      start_test("crowd: eight one-line groups, every line ready, RX takes half the engine", 64);
      rx_load = 1;
      for (int g = 0; g < 8; g++) begin
        cfg_assoc_valid[4 * g] = 1'b1;
        set_line(g, g, 1);
      end
      interleave = 1;
      for (int i = 0; i < 64; i++) begin
        add_frame(i % 8, 64 + ((i * 149) % 700), K_SEND);
      end
      send_all(0, frames.size() - 1);
      drain(800);
      check_frames(0, frames.size() - 1, 1, 0);
      expect_events(64, 0, 0, 0, 0);
    end

    if ((only == "all") | (only == "pairs")) begin
      start_test("pairs: four groups of two lines, every line ready, RX takes half the engine", 64);
      rx_load = 1;
      for (int g = 0; g < 4; g++) begin
        cfg_assoc_valid[4 * g] = 1'b1;
        set_line(2 * g, g, 1);
        set_line(2 * g + 1, g, 2);
      end
      interleave = 1;
      for (int i = 0; i < 64; i++) begin
        add_frame(i % 4, 64 + ((i * 211) % 1500), K_SEND);
      end
      send_all(0, frames.size() - 1);
      drain(800);
      check_frames(0, frames.size() - 1, 1, 0);
      expect_events(64, 0, 0, 0, 0);
    end

    if ((only == "all") | (only == "leadroom")) begin
      start_test("leadroom: short frames cut through behind long ones of other groups, RX loading the engine and GHASH", 64);
      rx_load = 1;
      rx_gh_load = 1;
      for (int g = 0; g < 4; g++) begin
        cfg_assoc_valid[4 * g] = 1'b1;
        set_line(g, g, 1);
      end
      interleave = 1;
      for (int i = 0; i < 48; i++) begin
        add_frame(i % 4, (i % 4 == 0) ? 64 + ((i * 37) % 60) : 600 + ((i * 131) % 900), K_SEND);
      end
      send_all(0, frames.size() - 1);
      drain(800);
      check_frames(0, frames.size() - 1, 1, 0);
      expect_events(48, 0, 0, 0, 0);
      rx_gh_load = 0;
    end

    if ((only == "all") | (only == "bist")) begin
      logic [31:0] pattern [4];
      start_test("bist: the TX FIFO through its BIST ports, read on both ports", 64);
      rst_n = 1'b0;
      @(negedge clk);
      mb_en = 1'b1;
      repeat (2) @(negedge clk);
      for (int w = 0; w < 4; w++) begin
        pattern[w] = $urandom;
        mb_men = 2'b01;
        mb_wen = 1'b1;
        mb_addr = 8'(w * 67 + 3);
        mb_din = pattern[w];
        @(negedge clk);
      end
      mb_wen = 1'b0;
      for (int w = 0; w < 4; w++) begin
        for (int port = 0; port < 2; port++) begin
          mb_men = (port == 0) ? 2'b01 : 2'b10;
          mb_ren = 1'b1;
          mb_addr = 8'(w * 67 + 3);
          @(negedge clk);
          mb_men = 2'b00;
          mb_ren = 1'b0;
          @(negedge clk);
          if (((port == 0) ? txf_bist_qa : txf_bist_qb) != pattern[w]) begin
            fail($sformatf("BIST port %0d word %0d: %08x, expected %08x", port, w,
                           (port == 0) ? txf_bist_qa : txf_bist_qb, pattern[w]));
          end
        end
      end
      repeat (2) @(negedge clk);
      mb_en = 1'b0;
      repeat (2) @(negedge clk);
    end

    // frames whose tag falls in their cut-through fragment while RX also keeps the
    // engine and GHASH busy
    if ((only == "all") | (only == "tagshare")) begin
      automatic int sizes [4] = '{89, 82, 76, 75};
      for (int s = 0; s < 4; s++) begin
        start_test($sformatf("tagshare: F = %0d, tags in the first fragment of group 0 between long frames of groups 1 and 2, RX loading the engine and GHASH", sizes[s]), sizes[s]);
        rx_load = 1;
        rx_gh_load = 1;
        interleave = 1;
        for (int g = 0; g < 3; g++) begin
          cfg_assoc_valid[4 * g] = 1'b1;
          set_line(g, g, 1);
        end
        for (int i = 0; i < 24; i++) begin
          add_frame(i % 3, (i % 3 == 0) ? 65 + (i / 3) % ((sizes[s] > 76) ? sizes[s] - 76 : 1) : 300 + 16 * i, K_SEND);
        end
        send_all(0, frames.size() - 1);
        drain(1200);
        check_frames(0, frames.size() - 1, 1, 0);
        expect_events(frames.size(), 0, 0, 0, 0);
        rx_gh_load = 0;
      end
    end

    if ((only == "all") | (only == "tagfirst")) begin
      automatic int sizes [3] = '{89, 75, 82};
      for (int s = 0; s < 3; s++) begin
        start_test($sformatf("tagfirst: F = %0d, tag in the first fragment, RX loading the engine and GHASH", sizes[s]), sizes[s]);
        rx_load = !$test$plusargs("no_rx_engine");
        rx_gh_load = !$test$plusargs("no_rx_ghash");
        cfg_assoc_valid[0] = 1'b1;
        set_line(0, 0, 1);
        for (int l = 64; l <= sizes[s] - 9; l++) begin
          add_frame(0, l, K_SEND);
        end
        send_all(0, frames.size() - 1);
        drain(600);
        check_frames(0, frames.size() - 1, 1, 0);
        expect_events(frames.size(), 0, 0, 0, 0);
      end
    end

    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "FAIL: timeout");
  end

endmodule
