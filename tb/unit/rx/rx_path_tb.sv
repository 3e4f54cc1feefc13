module rx_path_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #4.25 clk = ~clk;

  // DUT ports
  logic [63:0]  line_rx_data;
  logic [7:0]   line_rx_valid;
  logic [7:0]   line_rx_ready;
  logic [31:0]  host_rx_tdata;
  logic [3:0]   host_rx_tkeep;
  logic         host_rx_tlast;
  logic [2:0]   host_rx_tdest;
  logic         host_rx_tvalid;
  logic         host_rx_tready;
  logic [7:0]   cfg_line_member;
  logic [23:0]  cfg_line_group;
  logic [7:0]   cfg_line_cfg_wr;
  logic [31:0]  cfg_assoc_valid;
  logic [19:0]  cfg_rx_loss_timer;
  logic [7:0]   rx_events;
  logic [31:0]  rx_assoc_busy;
  logic         rx_job_valid;
  logic         rx_job_ready;
  logic [4:0]   rx_job_assoc;
  logic [127:0] rx_job_block;
  logic         rx_ks_valid;
  logic [127:0] rx_ks_data;
  logic         rx_setup_valid;
  logic         rx_setup_ready;
  logic [4:0]   rx_setup_assoc;
  logic         rx_setup_rsp_valid;
  logic [127:0] rx_setup_h;
  logic [31:0]  rx_setup_salt;
  logic         rx_gh_valid;
  logic         rx_gh_ready;
  logic         rx_gh_init;
  logic [127:0] rx_gh_data;
  logic         rx_gh_done;
  logic [127:0] rx_gh_acc;
  logic         rx_replay_valid;
  logic         rx_replay_ready;
  logic [4:0]   rx_replay_assoc;
  logic [63:0]  rx_replay_pn;
  logic         rx_replay_rsp_valid;
  logic         rx_replay_rsp_ok;
  logic [127:0] rb_bist_qa;
  logic [127:0] rb_bist_qb;
  logic         mb_en = 1'b0;
  logic [7:0]   mb_men = 8'd0;
  logic         mb_wen = 1'b0;
  logic         mb_ren = 1'b0;
  logic [8:0]   mb_addr = 9'd0;
  logic [31:0]  mb_din = 32'd0;
  logic [31:0]  mb_bm = 32'd0;

  rx_path dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .line_rx_data(line_rx_data),
    .line_rx_valid(line_rx_valid),
    .line_rx_ready(line_rx_ready),
    .host_rx_tdata(host_rx_tdata),
    .host_rx_tkeep(host_rx_tkeep),
    .host_rx_tlast(host_rx_tlast),
    .host_rx_tdest(host_rx_tdest),
    .host_rx_tvalid(host_rx_tvalid),
    .host_rx_tready(host_rx_tready),
    .cfg_line_member(cfg_line_member),
    .cfg_line_group(cfg_line_group),
    .cfg_line_cfg_wr(cfg_line_cfg_wr),
    .cfg_assoc_valid(cfg_assoc_valid),
    .cfg_rx_loss_timer(cfg_rx_loss_timer),
    .rx_events(rx_events),
    .rx_assoc_busy(rx_assoc_busy),
    .rx_job_valid(rx_job_valid),
    .rx_job_ready(rx_job_ready),
    .rx_job_assoc(rx_job_assoc),
    .rx_job_block(rx_job_block),
    .rx_ks_valid(rx_ks_valid),
    .rx_ks_data(rx_ks_data),
    .rx_setup_valid(rx_setup_valid),
    .rx_setup_ready(rx_setup_ready),
    .rx_setup_assoc(rx_setup_assoc),
    .rx_setup_rsp_valid(rx_setup_rsp_valid),
    .rx_setup_h(rx_setup_h),
    .rx_setup_salt(rx_setup_salt),
    .rx_gh_valid(rx_gh_valid),
    .rx_gh_ready(rx_gh_ready),
    .rx_gh_init(rx_gh_init),
    .rx_gh_data(rx_gh_data),
    .rx_gh_done(rx_gh_done),
    .rx_gh_acc(rx_gh_acc),
    .rx_replay_valid(rx_replay_valid),
    .rx_replay_ready(rx_replay_ready),
    .rx_replay_assoc(rx_replay_assoc),
    .rx_replay_pn(rx_replay_pn),
    .rx_replay_rsp_valid(rx_replay_rsp_valid),
    .rx_replay_rsp_ok(rx_replay_rsp_ok),
    .mb_en(mb_en),
    .mb_men(mb_men),
    .mb_wen(mb_wen),
    .mb_ren(mb_ren),
    .mb_addr(mb_addr),
    .mb_din(mb_din),
    .mb_bm(mb_bm),
    .rb_bist_qa(rb_bist_qa),
    .rb_bist_qb(rb_bist_qb)
  );

  // stand-in cipher: E(K, X) = X xor K, so H = K; easy to check by hand
  function automatic logic [127:0] assoc_key(input int a);
    return {16{8'(a * 37 + 11)}} ^ 128'h0f1e2d3c4b5a69788796a5b4c3d2e1f0;
  endfunction

  function automatic logic [31:0] assoc_salt(input int a);
    return 32'hA5C30000 | 32'(a);
  endfunction

  function automatic logic [127:0] cipher(input int a, input logic [127:0] x);
    return x ^ assoc_key(a);
  endfunction

  function automatic logic [127:0] gf_mult(input logic [127:0] x, input logic [127:0] y);
    logic [127:0] z;
    logic [127:0] v;
    z = 128'd0;
    v = y;
    for (int i = 0; i < 128; i++) begin
      if (x[127 - i]) begin
        z = z ^ v;
      end
      if (v[0]) begin
        v = (v >> 1) ^ {8'hE1, 120'd0};
      end else begin
        v = v >> 1;
      end
    end
    return z;
  endfunction

  int ks_gap = 20;
  int gh_extra = 4;

  // keystream stand-in: 13 cycles of latency, at most one block every ks_gap cycles
  logic [127:0] job_q_block [$];
  int           job_q_assoc [$];
  int           job_q_time [$];
  int           cycle = 0;
  int           last_ks = -1000;

  always @(posedge clk) cycle <= cycle + 1;

  assign rx_job_ready = rst_n && job_q_block.size() < 4;

  always @(posedge clk) begin
    rx_ks_valid <= 1'b0;
    if (rst_n && job_q_block.size() > 0 && cycle >= job_q_time[0] && cycle - last_ks >= ks_gap) begin
      rx_ks_valid <= 1'b1;
      rx_ks_data <= cipher(job_q_assoc[0], job_q_block[0]);
      void'(job_q_block.pop_front());
      void'(job_q_assoc.pop_front());
      void'(job_q_time.pop_front());
      last_ks <= cycle;
    end
    if (rx_job_valid && rx_job_ready) begin
      job_q_block.push_back(rx_job_block);
      job_q_assoc.push_back(int'(rx_job_assoc));
      job_q_time.push_back(cycle + 13);
    end
    if (!rst_n) begin
      job_q_block.delete();
      job_q_assoc.delete();
      job_q_time.delete();
    end
  end

  // set-up read stand-in
  int setup_wait = 0;
  int setup_assoc_held = 0;
  assign rx_setup_ready = rst_n && setup_wait == 0;

  always @(posedge clk) begin
    rx_setup_rsp_valid <= 1'b0;
    if (setup_wait > 1) begin
      setup_wait <= setup_wait - 1;
    end else if (setup_wait == 1) begin
      setup_wait <= 0;
      rx_setup_rsp_valid <= 1'b1;
      rx_setup_h <= assoc_key(setup_assoc_held);
      rx_setup_salt <= assoc_salt(setup_assoc_held);
    end
    if (rx_setup_valid && rx_setup_ready) begin
      setup_wait <= 6;
      setup_assoc_held <= int'(rx_setup_assoc);
    end
  end

  // GHASH stand-in: 8 cycles a multiply plus a share of the TX traffic
  logic [127:0] gh_h;
  logic [127:0] gh_pending;
  int           gh_busy = 0;
  assign rx_gh_ready = rst_n && gh_busy == 0;

  always @(posedge clk) begin
    rx_gh_done <= 1'b0;
    if (gh_busy > 1) begin
      gh_busy <= gh_busy - 1;
    end else if (gh_busy == 1) begin
      gh_busy <= 0;
      rx_gh_acc <= gf_mult(rx_gh_acc ^ gh_pending, gh_h);
      rx_gh_done <= 1'b1;
    end
    if (rx_gh_valid && rx_gh_ready) begin
      if (rx_gh_init) begin
        gh_h <= rx_gh_data;
        rx_gh_acc <= 128'd0;
      end else begin
        gh_pending <= rx_gh_data;
        gh_busy <= 8 + ($urandom % (gh_extra + 1));
      end
    end
  end

  // replay stand-in: one compare-and-update per request
  logic [63:0] highest [32];
  int          replay_wait = 0;
  logic        replay_ok_held;
  assign rx_replay_ready = rst_n && replay_wait == 0;

  always @(posedge clk) begin
    rx_replay_rsp_valid <= 1'b0;
    if (replay_wait > 1) begin
      replay_wait <= replay_wait - 1;
    end else if (replay_wait == 1) begin
      replay_wait <= 0;
      rx_replay_rsp_valid <= 1'b1;
      rx_replay_rsp_ok <= replay_ok_held;
    end
    if (rx_replay_valid && rx_replay_ready) begin
      replay_wait <= 3;
      replay_ok_held <= rx_replay_pn > highest[rx_replay_assoc];
      if (rx_replay_pn > highest[rx_replay_assoc]) begin
        highest[rx_replay_assoc] <= rx_replay_pn;
      end
    end
  end

  // line drivers: each line sends the bytes of its queue, one every line_gap cycles
  logic [7:0] line_q [8][$];
  int         line_gap [8];
  int         line_hold [8];
  int         line_wait [8];
  int         line_sent [8];

  // a far end that stops the lines of the reserve owner's group once, for
  // owner_stall cycles, when the owner frame holds stall_bytes
  int         owner_stall = 0;
  int         stall_bytes = 0;
  int         stalled_group = -1;

  // a far end whose owner bytes come only after a line of another group that
  // the buffer held back takes a byte again, or after another group's frame
  // has been released, as with a TX path looped back: with owner_wait set, the
  // owner's lines stop once when its frame holds wait_bytes. A line counts as
  // held back after 100 cycles, longer than a wait for a page grant.
  int         owner_wait = 0;
  int         wait_bytes = 0;
  int         waited_group = -1;
  int         waited_cycles = 0;
  int         frames_at_wait = 0;
  bit         hold_first = 0;
  logic [7:0] wait_hold;
  int         held_for [8];
  logic [7:0] refused;
  logic [7:0] moved_again;
  // lines that stop once, for pause_for cycles, after pause_at bytes
  int         pause_at [8];
  int         pause_for [8];
  // lines that the test stops and starts itself
  logic [7:0] line_stop = 8'd0;

  // a far end that stops the reserve owner's line as soon as the owner is
  // picked, and sends again once a frame of another group has left the
  // buffer (released or dropped), or after empty_wait cycles
  int         empty_wait = 0;
  int         empty_group = -1;
  int         empty_count = -1;
  int         empty_sent = 0;
  int         empty_cycles = 0;
  bit         empty_freed = 0;
  logic [7:0] empty_hold;

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      moved_again[n] = refused[n] && line_rx_valid[n] && line_rx_ready[n];
    end
  end

  always @(posedge clk) begin : far_wait
    bit held;
    if (rst_n && owner_wait > 0 && dut.u_buffer.owner_valid && !dut.u_buffer.owner_held
        && int'(dut.u_reseq.bytes[dut.u_buffer.owner_group]) >= wait_bytes) begin
      waited_group <= int'(dut.u_buffer.owner_group);
      frames_at_wait <= got_frames.size();
      refused <= 8'd0;
      held = 1'b0;
      for (int n = 0; n < 8; n++) begin
        if (cfg_line_member[n] && cfg_line_group[3*n +: 3] == dut.u_buffer.owner_group && !(hold_first && held)) begin
          wait_hold[n] <= 1'b1;
          held = 1'b1;
        end
      end
      owner_wait <= 0;
    end
    if (!rst_n) begin
      wait_hold <= 8'd0;
      refused <= 8'd0;
      for (int n = 0; n < 8; n++) begin
        held_for[n] <= 0;
      end
    end else if (waited_group >= 0 && waited_cycles >= 0) begin
      for (int n = 0; n < 8; n++) begin
        if (cfg_line_member[n] && cfg_line_group[3*n +: 3] != 3'(waited_group)
            && line_rx_valid[n] && !line_rx_ready[n]) begin
          held_for[n] <= held_for[n] + 1;
          if (held_for[n] >= 100) begin
            refused[n] <= 1'b1;
          end
        end else begin
          held_for[n] <= 0;
        end
      end
      if (got_frames.size() > frames_at_wait || moved_again != 8'd0) begin
        wait_hold <= 8'd0;
        waited_cycles <= -waited_cycles - 1;
      end else begin
        waited_cycles <= waited_cycles + 1;
      end
    end
    for (int n = 0; n < 8; n++) begin
      if (pause_for[n] > 0 && line_sent[n] >= pause_at[n]) begin
        line_hold[n] <= pause_for[n];
        pause_for[n] <= 0;
      end
    end
  end

  always @(posedge clk) begin : far_empty
    if (!rst_n) begin
      empty_hold <= 8'd0;
    end else if (empty_wait > 0 && empty_group < 0 && dut.u_buffer.owner_valid && !dut.u_buffer.owner_held) begin
      empty_group <= int'(dut.u_buffer.owner_group);
      empty_count <= int'(dut.u_reseq.count[dut.u_buffer.owner_group]);
      empty_sent <= line_sent[dut.u_buffer.owner_group];
      for (int n = 0; n < 8; n++) begin
        if (cfg_line_member[n] && cfg_line_group[3*n +: 3] == dut.u_buffer.owner_group) begin
          empty_hold[n] <= 1'b1;
        end
      end
    end else if (empty_hold != 8'd0) begin
      if (dut.u_check.release_end && int'(dut.u_check.r_group) != empty_group) begin
        empty_hold <= 8'd0;
        empty_freed <= 1'b1;
      end else if (empty_cycles + 1 >= empty_wait) begin
        empty_hold <= 8'd0;
      end
      empty_cycles <= empty_cycles + 1;
    end
  end

  always @(posedge clk) begin
    if (rst_n && owner_stall > 0 && dut.u_buffer.owner_valid && !dut.u_buffer.owner_held
        && int'(dut.u_reseq.bytes[dut.u_buffer.owner_group]) >= stall_bytes) begin
      stalled_group <= int'(dut.u_buffer.owner_group);
      for (int n = 0; n < 8; n++) begin
        if (cfg_line_member[n] && cfg_line_group[3*n +: 3] == dut.u_buffer.owner_group) begin
          line_hold[n] <= owner_stall;
        end
      end
      owner_stall <= 0;
    end
    for (int n = 0; n < 8; n++) begin
      if (!rst_n) begin
        line_rx_valid[n] <= 1'b0;
        line_wait[n] <= 0;
      end else begin
        if (line_rx_valid[n] && line_rx_ready[n]) begin
          void'(line_q[n].pop_front());
          line_sent[n] <= line_sent[n] + 1;
          line_rx_valid[n] <= 1'b0;
          line_wait[n] <= line_gap[n] - 1;
        end else if (!line_rx_valid[n]) begin
          if (line_wait[n] > 0) begin
            line_wait[n] <= line_wait[n] - 1;
          end else if (line_hold[n] > 0) begin
            line_hold[n] <= line_hold[n] - 1;
          end else if (line_q[n].size() > 0 && !wait_hold[n] && !empty_hold[n] && !line_stop[n]) begin
            line_rx_valid[n] <= 1'b1;
            line_rx_data[8*n +: 8] <= line_q[n][0];
          end
        end
      end
    end
  end

  // a line ready that stays low for long means a deadlock
  int ready_low [8];
  int ready_low_max [8];

  always @(posedge clk) begin
    for (int n = 0; n < 8; n++) begin
      if (rst_n && line_rx_valid[n] && !line_rx_ready[n]) begin
        ready_low[n] <= ready_low[n] + 1;
        if (ready_low[n] + 1 > ready_low_max[n]) begin
          ready_low_max[n] <= ready_low[n] + 1;
        end
      end else begin
        ready_low[n] <= 0;
      end
    end
  end

  // a stall: a line offers a byte and no line takes one
  int still = 0;
  int still_most = 0;

  always @(posedge clk) begin
    if (rst_n && line_rx_valid != 8'd0 && (line_rx_valid & line_rx_ready) == 8'd0) begin
      still <= still + 1;
      if (still + 1 > still_most) begin
        still_most <= still + 1;
      end
    end else begin
      still <= 0;
    end
  end

  // host sink with back-pressure
  int          host_ready_pct = 100;
  logic [7:0]  rx_bytes [$];
  logic [7:0]  got_frames [$][$];
  int          got_group [$];
  int          protocol_errors = 0;

  always @(posedge clk) begin
    host_rx_tready <= ($urandom % 100) < host_ready_pct;
    if (rst_n && host_rx_tvalid && host_rx_tready) begin
      for (int i = 0; i < 4; i++) begin
        if (host_rx_tkeep[i]) begin
          rx_bytes.push_back(host_rx_tdata[8*i +: 8]);
        end
      end
      if (!host_rx_tlast && host_rx_tkeep != 4'hF) begin
        protocol_errors++;
      end
      if (host_rx_tlast) begin
        got_frames.push_back(rx_bytes);
        got_group.push_back(int'(host_rx_tdest));
        rx_bytes.delete();
      end
    end
  end

  // pages taken from the reserve and not freed since, followed from the buffer's
  // grants and frees; a freed page may be taken again at once
  logic [127:0] reserve_live;

  always @(posedge clk) begin
    if (!rst_n) begin
      reserve_live <= 128'd0;
    end else begin
      if (dut.u_buffer.any_grant) begin
        reserve_live[dut.u_buffer.alloc_page] <= !dut.u_buffer.general_ok;
      end
      if (dut.u_buffer.push_now) begin
        reserve_live[dut.u_buffer.push_page] <= 1'b0;
      end
    end
  end

  // soon after an owner frame has left, at most one of its reserve pages a line may
  // still be held, the page where younger data of the line goes on
  logic [6:0] reserve_pages [$];
  int         reserve_leaks = 0;
  int         reserve_held_max = 0;
  int         reserve_takes = 0;
  logic       owner_seen;

  always @(posedge clk) begin
    owner_seen <= rst_n && dut.u_buffer.owner_valid;
    if (!rst_n) begin
      reserve_pages.delete();
    end else begin
      if (dut.u_buffer.any_grant && !dut.u_buffer.general_ok) begin
        reserve_pages.push_back(dut.u_buffer.alloc_page);
        reserve_takes++;
      end
      if (owner_seen && !dut.u_buffer.owner_valid) begin
        fork
          begin
            logic [6:0] taken [$];
            int held;
            taken = reserve_pages;
            reserve_pages.delete();
            held = 0;
            repeat (200) @(posedge clk);
            foreach (taken[i]) begin
              if (rst_n && reserve_live[taken[i]]) begin
                held++;
              end
            end
            if (held > reserve_held_max) begin
              reserve_held_max = held;
            end
            if (held > 8) begin
              reserve_leaks++;
            end
            foreach (taken[i]) begin
              if (rst_n && reserve_live[taken[i]] && held > 8) begin
                if ($test$plusargs("debug")) begin
                  $display("  held reserve page %0d at %0d", taken[i], cycle);
                  for (int n = 0; n < 8; n++) begin
                    $display("    line %0d free pointer %0d commit %0d", n,
                      dut.u_buffer.fp_page[n], dut.u_buffer.commit_page[n]);
                  end
                end
              end
            end
          end
        join_none
      end
    end
  end

  // times of the tag pass and the release of each frame, with +times
  int tag_start;
  int release_start;

  always @(posedge clk) begin
    if ($test$plusargs("times")) begin
      if (dut.u_check.t_state == 4'd1 && dut.u_check.t_header_beat == 2'd0 && dut.u_check.t_beat_valid) begin
        tag_start <= cycle;
      end
      if (dut.u_check.t_state == 4'd8 && dut.u_check.t_mask_valid && dut.u_check.t_multiplies == 2'd0) begin
        $display("  tag pass of %0d bytes: %0d cycles", dut.u_check.t_bytes, cycle - tag_start);
      end
      if (dut.u_check.handoff) begin
        release_start <= cycle;
      end
      if (dut.u_check.ev_released) begin
        $display("  release of %0d blocks: %0d cycles", dut.u_check.r_blocks, cycle - release_start);
      end
    end
  end

  // event counters
  int events [8];
  always @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (rst_n && rx_events[i]) begin
        events[i] <= events[i] + 1;
      end
    end
  end

  // frame building
  typedef logic [7:0] bytes_t [$];

  bytes_t expect_frames [8][$];
  int     sn_next [8];
  int     frag_size = 64;

  function automatic bytes_t secure_frame(input int g, input int an, input logic [63:0] pn,
                                          input bytes_t payload, input bit bad_tag);
    bytes_t s;
    int a;
    logic [127:0] acc;
    logic [127:0] h;
    logic [127:0] blk;
    logic [127:0] ks;
    logic [127:0] tag;
    int len;
    a = g * 4 + 2 + an;
    h = cipher(a, 128'd0);
    len = payload.size();
    s.push_back(8'((an << 7) | g));
    s.push_back(8'd0);
    for (int i = 7; i >= 0; i--) begin
      s.push_back(pn[8*i +: 8]);
    end
    blk = {s[0], s[1], pn, 48'd0};
    acc = gf_mult(blk, h);
    for (int k = 0; k < (len + 15) / 16; k++) begin
      ks = cipher(a, {assoc_salt(a), pn, 32'(k + 2)});
      blk = 128'd0;
      for (int i = 0; i < 16; i++) begin
        if (16 * k + i < len) begin
          blk[127 - 8*i -: 8] = payload[16 * k + i] ^ ks[127 - 8*i -: 8];
          s.push_back(blk[127 - 8*i -: 8]);
        end
      end
      acc = gf_mult(acc ^ blk, h);
    end
    acc = gf_mult(acc ^ {64'd80, 64'(len * 8)}, h);
    tag = acc ^ cipher(a, {assoc_salt(a), pn, 32'd1});
    if (bad_tag) begin
      tag[0] = ~tag[0];
    end
    for (int i = 0; i < 16; i++) begin
      s.push_back(tag[127 - 8*i -: 8]);
    end
    return s;
  endfunction

  function automatic bytes_t make_payload(input int len, input int seed);
    bytes_t p;
    for (int i = 0; i < len; i++) begin
      p.push_back(8'(seed * 131 + i * 7 + (i >> 5)));
    end
    return p;
  endfunction

  function automatic logic [15:0] crc16(input bytes_t d);
    logic [15:0] c;
    c = 16'hFFFF;
    foreach (d[j]) begin
      for (int i = 7; i >= 0; i--) begin
        if (c[15] ^ d[j][i]) begin
          c = {c[14:0], 1'b0} ^ 16'h1021;
        end else begin
          c = {c[14:0], 1'b0};
        end
      end
    end
    return c;
  endfunction

  // fragments waiting to be coded, per line
  bytes_t frag_q [8][$];
  int     frag_flag [8][$];

  localparam int FLAG_NONE = 0;
  localparam int FLAG_BAD_CRC = 1;
  localparam int FLAG_BAD_SYNC = 2;

  function automatic bytes_t fragment_bytes(input int sn, input bit sof, input bit eof,
                                            input bytes_t part, input bit bad_crc);
    bytes_t f;
    logic [15:0] c;
    f.push_back(8'(sn >> 6));
    f.push_back(8'(((sn & 63) << 2) | (int'(sof) << 1) | int'(eof)));
    foreach (part[i]) f.push_back(part[i]);
    c = ~crc16(f);
    if (bad_crc) begin
      c = ~c;
    end
    f.push_back(c[15:8]);
    f.push_back(c[7:0]);
    return f;
  endfunction

  // cut a secure frame into fragments and deal them over the given lines in turn
  task automatic send_frame(input int g, input bytes_t s, input int lines [$],
                            input int skip_index, input int bad_crc_index, input int bad_sync_index);
    int count;
    int n;
    bytes_t part;
    bytes_t f;
    int flag;
    count = (s.size() + frag_size - 1) / frag_size;
    for (int k = 0; k < count; k++) begin
      part.delete();
      for (int i = k * frag_size; i < s.size() && i < (k + 1) * frag_size; i++) begin
        part.push_back(s[i]);
      end
      n = lines[k % lines.size()];
      f = fragment_bytes(sn_next[g] & 32'h3FFF, k == 0, k == count - 1, part, k == bad_crc_index);
      flag = (k == bad_sync_index) ? FLAG_BAD_SYNC : FLAG_NONE;
      if (k != skip_index) begin
        frag_q[n].push_back(f);
        frag_flag[n].push_back(flag);
      end
      sn_next[g] = (sn_next[g] + 1) & 32'h3FFF;
    end
  endtask

  // 64/65-octet coding of a line's queued fragments; a fragment shorter than the
  // room after S starts later, behind idle octets, so that it runs to octet 64
  task automatic code_line(input int n);
    bytes_t cur;
    bytes_t cw;
    int pos;
    int flag;
    int first_free;
    int start_at;
    bit in_frag;
    bit bad_sync;
    in_frag = 1'b0;
    pos = 0;
    flag = FLAG_NONE;
    while (frag_q[n].size() > 0 || in_frag) begin
      cw.delete();
      bad_sync = 1'b0;
      if (!in_frag) begin
        cw.push_back(8'hF0);
        first_free = 1;
      end else if (cur.size() - pos >= 64) begin
        cw.push_back(8'h0F);
        for (int i = 0; i < 64; i++) begin
          cw.push_back(cur[pos]);
          pos++;
        end
        first_free = 65;
      end else begin
        bad_sync = flag == FLAG_BAD_SYNC;
        cw.push_back(bad_sync ? 8'hAA : 8'hF0);
        cw.push_back(8'(8'h90 + (cur.size() - pos)));
        while (pos < cur.size()) begin
          cw.push_back(cur[pos]);
          pos++;
        end
        in_frag = 1'b0;
        first_free = bad_sync ? 65 : cw.size();
      end
      if (!in_frag && first_free <= 64 && frag_q[n].size() > 0) begin
        cur = frag_q[n].pop_front();
        flag = frag_flag[n].pop_front();
        pos = 0;
        start_at = (64 - int'(cur.size()) > first_free) ? 64 - int'(cur.size()) : first_free;
        while (cw.size() < start_at) begin
          cw.push_back(8'h00);
        end
        cw.push_back(8'h50);
        while (cw.size() < 65 && pos < cur.size()) begin
          cw.push_back(cur[pos]);
          pos++;
        end
        in_frag = 1'b1;
      end
      while (cw.size() < 65) begin
        cw.push_back(8'h00);
      end
      foreach (cw[i]) begin
        line_q[n].push_back(cw[i]);
      end
    end
  endtask

  task automatic code_all();
    for (int n = 0; n < 8; n++) begin
      code_line(n);
    end
  endtask

  // test control
  int errors = 0;
  int checks = 0;

  // The pulse is driven at falling edges. Driven right behind a rising edge, as after a wait on a count that the
  // line drivers update there, it was taken down again at the next edge before the RX path sampled it.
  task automatic set_line(input int n, input int g, input bit enable);
    @(negedge clk);
    cfg_line_group[3*n +: 3] = 3'(g);
    cfg_line_member[n] = enable;
    cfg_line_cfg_wr = 8'd0;
    cfg_line_cfg_wr[n] = 1'b1;
    @(negedge clk);
    cfg_line_cfg_wr = 8'd0;
  endtask

  // LINE_CFG pulses as registered by the RX path
  int line_cfg_taken [8];

  always @(negedge clk) begin
    for (int n = 0; n < 8; n++) begin
      if (rst_n && dut.line_cfg_wr[n]) begin
        line_cfg_taken[n]++;
      end
    end
  end

  task automatic start_test(input string name);
    $display("TEST %s", name);
    rst_n = 1'b0;
    repeat (5) @(posedge clk);
    for (int n = 0; n < 8; n++) begin
      line_q[n].delete();
      frag_q[n].delete();
      frag_flag[n].delete();
      line_gap[n] = 1;
      line_hold[n] = 0;
      line_sent[n] = 0;
      ready_low_max[n] = 0;
      ready_low[n] = 0;
      sn_next[n] = 0;
      expect_frames[n].delete();
    end
    for (int a = 0; a < 32; a++) begin
      highest[a] = 64'd0;
    end
    for (int i = 0; i < 8; i++) begin
      events[i] = 0;
    end
    got_frames.delete();
    got_group.delete();
    rx_bytes.delete();
    protocol_errors = 0;
    reserve_leaks = 0;
    reserve_takes = 0;
    reserve_held_max = 0;
    owner_stall = 0;
    stalled_group = -1;
    owner_wait = 0;
    hold_first = 0;
    waited_group = -1;
    waited_cycles = 0;
    still = 0;
    still_most = 0;
    line_stop = 8'd0;
    empty_wait = 0;
    empty_group = -1;
    empty_count = -1;
    empty_cycles = 0;
    empty_freed = 0;
    for (int n = 0; n < 8; n++) begin
      pause_for[n] = 0;
    end
    cfg_line_member = 8'd0;
    cfg_line_group = 24'd0;
    cfg_line_cfg_wr = 8'd0;
    cfg_assoc_valid = 32'd0;
    cfg_rx_loss_timer = 20'd65535;
    host_ready_pct = 100;
    frag_size = 64;
    @(posedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);
  endtask

  task automatic wait_idle(input int limit);
    int quiet;
    int busy;
    quiet = 0;
    for (int t = 0; t < limit && quiet < 3000; t++) begin
      @(posedge clk);
      busy = 0;
      for (int n = 0; n < 8; n++) begin
        if (line_q[n].size() > 0) busy = 1;
      end
      if (host_rx_tvalid || busy != 0) begin
        quiet = 0;
      end else begin
        quiet++;
      end
    end
  endtask

  task automatic check(input bit cond, input string what);
    checks++;
    if (!cond) begin
      errors++;
      $display("  FAIL %s", what);
    end
  endtask

  task automatic check_count(input int index, input int want, input string what);
    checks++;
    if (events[index] != want) begin
      errors++;
      $display("  FAIL %s: %0d, expected %0d", what, events[index], want);
    end
  endtask

  // every frame released must be the next one expected for its group
  task automatic check_frames(input int total);
    int seen [8];
    for (int n = 0; n < 8; n++) begin
      if (ready_low_max[n] != 0) begin
        $display("  line %0d: ready low for at most %0d cycles at a time", n, ready_low_max[n]);
      end
    end
    for (int g = 0; g < 8; g++) seen[g] = 0;
    check(got_frames.size() == total, $sformatf("frames released %0d, expected %0d", got_frames.size(), total));
    for (int i = 0; i < got_frames.size(); i++) begin
      int g;
      g = got_group[i];
      if (seen[g] >= expect_frames[g].size()) begin
        check(0, $sformatf("frame %0d of group %0d not expected", i, g));
      end else begin
        check(got_frames[i] == expect_frames[g][seen[g]],
              $sformatf("frame %0d of group %0d data (length %0d, expected %0d)", i, g,
                        got_frames[i].size(), expect_frames[g][seen[g]].size()));
        seen[g]++;
      end
    end
    check(protocol_errors == 0, "tkeep inside a frame");
    // nothing may stay held once the lines are quiet: one tail page a line at most
    check(dut.u_buffer.free_count >= 7'd108, $sformatf("free pages %0d", dut.u_buffer.free_count));
    check(dut.u_reseq.rec_free_count == 8'd120, "fragment records all free");
    check(!dut.u_buffer.owner_valid, "reserve has no owner");
    check(reserve_leaks == 0, $sformatf("%0d owners left more than one page a line behind", reserve_leaks));
    if (reserve_takes != 0) begin
      $display("  %0d pages taken from the reserve, at most %0d held after their owner left",
               reserve_takes, reserve_held_max);
    end
  endtask

  task automatic frame(input int g, input int len, input int seed, input int lines [$],
                       input bit deliver, input logic [63:0] pn = 0);
    bytes_t p;
    bytes_t s;
    p = make_payload(len, seed);
    s = secure_frame(g, 0, pn == 0 ? 64'(seed + 1) : pn, p, 1'b0);
    send_frame(g, s, lines, -1, -1, -1);
    if (deliver) begin
      expect_frames[g].push_back(p);
    end
  endtask

  // Four groups with a 1,600-byte frame each, on one line (lines 0 to 3) or
  // two (lines g and g + 4). The lines of groups 1 to 3 stop for 3,000 cycles
  // once the frame has stop_at bytes on them, group 0 starts late, and the far
  // end then holds the owner's line, or the first of its two, until the buffer
  // lets another group move. A stall that this causes must end within
  // RX_LOSS_TIMER + 4096 cycles, every frame it costs must be counted lost, and
  // the rest must arrive intact. The timer exceeds both the 3,000-cycle stop
  // and the 3,600 cycles of a frame on one line at a byte every two cycles.
  localparam int WAIT_LOSS_TIMER = 5000;

  task automatic owner_wait_case(input int stop_at, input int late, input bit pairs);
    int lines [$];
    int width;
    int lost;
    int fragments;
    int quiet;
    int busy;
    string name;
    name = $sformatf("%s %0d/%0d", pairs ? "owner_pair" : "owner_wait", stop_at, late);
    start_test(name);
    width = pairs ? 2 : 1;
    for (int n = 0; n < 4 * width; n++) begin
      set_line(n, n % 4, 1'b1);
    end
    for (int g = 0; g < 4; g++) begin
      cfg_assoc_valid[4 * g + 2] = 1'b1;
    end
    cfg_rx_loss_timer = 20'(WAIT_LOSS_TIMER);
    for (int g = 0; g < 4; g++) begin
      lines = pairs ? '{g, g + 4} : '{g};
      frame(g, 1600, 70 + g, lines, 1);
    end
    for (int n = 0; n < 4 * width; n++) begin
      if (n % 4 == 0) begin
        line_hold[n] = late;
      end else begin
        pause_at[n] = stop_at / width;
        pause_for[n] = 3000;
      end
    end
    hold_first = pairs;
    owner_wait = 1;
    wait_bytes = 1;
    code_all();

    quiet = 0;
    for (int t = 0; t < 200000 && quiet < 3000 && still <= WAIT_LOSS_TIMER + 4096; t++) begin
      @(posedge clk);
      quiet = host_rx_tvalid ? 0 : quiet + 1;
      for (int n = 0; n < 8; n++) begin
        if (line_q[n].size() > 0) quiet = 0;
      end
    end

    lost = events[4];
    $display("  %s: owner group %0d held %0d cycles, longest stall %0d cycles, %0d frames lost", name,
             waited_group, waited_cycles < 0 ? -waited_cycles - 1 : waited_cycles, still_most, lost);
    check(waited_group >= 0, $sformatf("%s: an owner waited", name));
    check(still_most <= WAIT_LOSS_TIMER + 4096,
          $sformatf("%s: stall of %0d cycles, over RX_LOSS_TIMER + 4096", name, still_most));
    check(waited_cycles < 0, $sformatf("%s: the owner's line was let go", name));
    fragments = (1600 + 26 + frag_size - 1) / frag_size;
    check(events[5] >= lost && events[5] <= lost * (fragments - 1),
          $sformatf("%s: %0d stale fragments for %0d frames lost", name, events[5], lost));
    busy = 0;
    for (int n = 0; n < 8; n++) begin
      if (line_q[n].size() > 0) busy++;
    end
    check(busy == 0, $sformatf("%s: %0d lines not drained", name, busy));
    for (int g = 0; g < 4; g++) begin
      bit arrived;
      arrived = 0;
      foreach (got_group[i]) begin
        if (got_group[i] == g) arrived = 1;
      end
      if (!arrived) begin
        $display("  group %0d: no frame released", g);
        expect_frames[g].delete();
      end
    end
    check_frames(4 - lost);
    check_count(0, 4 - lost, "RX_FRAMES");
    for (int i = 1; i < 4; i++) check_count(i, 0, $sformatf("event %0d", i));
    for (int i = 6; i < 8; i++) check_count(i, 0, $sformatf("event %0d", i));
    $display("FIGURE %s_%0d_%0d_stall_cycles %0d", pairs ? "owner_pair" : "owner_wait", stop_at, late, still_most);
    $display("FIGURE %s_%0d_%0d_lost_frames %0d", pairs ? "owner_pair" : "owner_wait", stop_at, late, lost);
  endtask

  task automatic owner_wait_settings(input bit pairs);
    int stops [3] = '{1200, 1400, 1600};
    int lates [3] = '{1000, 1800, 2600};
    foreach (stops[i]) begin
      foreach (lates[j]) begin
        owner_wait_case(stops[i], lates[j], pairs);
      end
    end
  endtask

  // Four one-line groups with 1,600-byte frames at F = 64. Group 0 releases a
  // frame, groups 1 to 3 fill the pool down to the reserve of 46 pages and
  // stop, and group 0's next frame starts. Its first fragment takes the first
  // page at or below the reserve, so group 0 owns the reserve while its frame
  // holds no fragment, and the far end stops line 0 there. Lines 1 to 3 then
  // go on and wait for pages below the owner's reserve of 38.
  localparam int EMPTY_HOLD_MOST = 40000;

  task automatic owner_empty_case();
    int lines [$];
    int free_at_start;
    int quiet;
    int sent;
    int matched;
    int total;
    int lost;
    int fragments;
    int busy;
    bytes_t sent_frames [8][$];
    string how;

    start_test("owner_empty");
    for (int n = 0; n < 4; n++) begin
      set_line(n, n, 1'b1);
      cfg_assoc_valid[4 * n + 2] = 1'b1;
    end
    cfg_rx_loss_timer = 20'(WAIT_LOSS_TIMER);

    // group 0's first frame
    lines = '{0};
    frame(0, 1600, 90, lines, 1);
    code_line(0);
    for (int t = 0; t < 20000 && got_frames.size() == 0; t++) @(posedge clk);
    check(got_frames.size() == 1, "owner_empty: group 0's first frame released");

    // groups 1 to 3 down to the reserve
    for (int g = 1; g < 4; g++) begin
      lines = '{g};
      frame(g, 1600, 90 + g, lines, 1);
      code_line(g);
    end
    for (int t = 0; t < 20000 && dut.u_buffer.free_count > 7'd46; t++) @(posedge clk);
    line_stop = 8'b0000_1110;
    repeat (200) @(posedge clk);
    free_at_start = int'(dut.u_buffer.free_count);

    // group 0's next frame takes the reserve, then lines 1 to 3 go on
    lines = '{0};
    frame(0, 1600, 94, lines, 1);
    sent = line_sent[0];
    empty_wait = EMPTY_HOLD_MOST;
    code_line(0);
    for (int t = 0; t < 20000 && empty_group < 0; t++) @(posedge clk);
    line_stop = 8'd0;
    $display("  %0d pages free, owner group %0d with %0d fragments, line 0 stopped %0d bytes into the frame",
             free_at_start, empty_group, empty_count, empty_sent - sent);
    check(empty_group == 0 && empty_count == 0, "owner_empty: group 0 owns the reserve with an empty frame");
    check(!dut.u_reseq.sync[0], "owner_empty: group 0 assembling when its line stops");

    // run until every line has drained and the host is quiet
    quiet = 0;
    for (int t = 0; t < 150000 && quiet < 3000; t++) begin
      @(posedge clk);
      quiet = host_rx_tvalid ? 0 : quiet + 1;
      for (int n = 0; n < 8; n++) begin
        if (line_q[n].size() > 0) quiet = 0;
      end
    end

    // keep the frames that arrived, in order and intact; the rest are missing
    total = 0;
    for (int g = 0; g < 4; g++) begin
      sent_frames[g] = expect_frames[g];
      total += sent_frames[g].size();
      expect_frames[g].delete();
    end
    matched = 0;
    foreach (got_frames[i]) begin
      int g;
      g = got_group[i];
      while (sent_frames[g].size() > 0 && sent_frames[g][0] != got_frames[i]) begin
        void'(sent_frames[g].pop_front());
      end
      if (sent_frames[g].size() > 0) begin
        expect_frames[g].push_back(sent_frames[g].pop_front());
        matched++;
      end
    end
    lost = events[4];
    how = empty_freed ? "until another group's frame left" : "and gave up";
    $display("  far end held line 0 for %0d cycles %s, longest stall %0d cycles, %0d of %0d frames missing, %0d lost",
             empty_cycles, how, still_most, total - matched, total, lost);
    check(still_most <= WAIT_LOSS_TIMER + 4096,
          $sformatf("owner_empty: stall of %0d cycles, over RX_LOSS_TIMER + 4096", still_most));
    check(total - matched <= lost, $sformatf("owner_empty: %0d frames missing, %0d lost", total - matched, lost));
    // the owner's fragment E is rolled back and counted stale with the rest
    fragments = (1600 + 26 + frag_size - 1) / frag_size;
    check(events[5] <= lost * fragments,
          $sformatf("owner_empty: %0d stale fragments for %0d lost", events[5], lost));
    busy = 0;
    for (int n = 0; n < 8; n++) begin
      if (line_q[n].size() > 0) busy++;
    end
    check(busy == 0, $sformatf("owner_empty: %0d lines not drained", busy));
    check_frames(got_frames.size());
    check_count(0, got_frames.size(), "RX_FRAMES");
    for (int i = 1; i < 4; i++) check_count(i, 0, $sformatf("event %0d", i));
    for (int i = 6; i < 8; i++) check_count(i, 0, $sformatf("event %0d", i));
    $display("FIGURE owner_empty_stall_cycles %0d", still_most);
    $display("FIGURE owner_empty_lost_frames %0d", lost);
  endtask

  string which;

  initial begin
    int lines [$];
    int total;
    int taken;
    bytes_t p;
    bytes_t s;

    if (!$value$plusargs("test=%s", which)) begin
      which = "all";
    end
    cfg_line_member = 8'd0;
    cfg_line_group = 24'd0;
    cfg_line_cfg_wr = 8'd0;
    cfg_assoc_valid = 32'd0;
    cfg_rx_loss_timer = 20'd65535;
    host_rx_tready = 1'b0;

    // one line, frames of several lengths, ready held low by the host now and then
    if (which == "all" || which == "basic") begin
      start_test("basic");
      set_line(0, 0, 1'b1);
      cfg_assoc_valid[2] = 1'b1;
      host_ready_pct = 60;
      lines = '{0};
      frame(0, 64, 1, lines, 1);
      frame(0, 100, 2, lines, 1);
      frame(0, 1600, 3, lines, 1);
      frame(0, 77, 4, lines, 1);
      code_all();
      wait_idle(200000);
      check_frames(4);
      check_count(0, 4, "RX_FRAMES");
      for (int i = 1; i < 8; i++) check_count(i, 0, $sformatf("event %0d", i));
    end

    // codewords: bad sync octet, bad TC-CRC, a line in no group
    if (which == "all" || which == "codeword") begin
      start_test("codeword");
      set_line(0, 0, 1'b1);
      cfg_assoc_valid[2] = 1'b1;
      lines = '{0};
      frame(0, 200, 1, lines, 1);
      p = make_payload(300, 2);
      s = secure_frame(0, 0, 64'd2, p, 1'b0);
      send_frame(0, s, lines, -1, 2, -1);
      frame(0, 150, 3, lines, 1);
      p = make_payload(400, 4);
      s = secure_frame(0, 0, 64'd4, p, 1'b0);
      send_frame(0, s, lines, -1, -1, 3);
      frame(0, 90, 5, lines, 1);
      // line 5 is in no group
      lines = '{5};
      p = make_payload(120, 9);
      s = secure_frame(3, 0, 64'd9, p, 1'b0);
      send_frame(3, s, lines, -1, -1, -1);
      code_all();
      wait_idle(200000);
      check_frames(3);
      check_count(0, 3, "RX_FRAMES");
      check_count(6, 2, "RX_BAD_FRAGMENTS");
      check_count(4, 2, "RX_LOST_FRAGMENTS");
      check_count(5, 6, "RX_STALE_FRAGMENTS");
      check_count(7, 3, "RX_FOREIGN_FRAGMENTS");
      check(line_q[5].size() == 0, "foreign line drained");
    end

    // two lines of one group, line 1 starting late
    if (which == "all" || which == "reorder") begin
      start_test("reorder");
      set_line(0, 1, 1'b1);
      set_line(1, 1, 1'b1);
      cfg_assoc_valid[6] = 1'b1;
      lines = '{0, 1};
      frame(1, 500, 1, lines, 1);
      frame(1, 64, 2, lines, 1);
      lines = '{1, 0, 0};
      frame(1, 900, 3, lines, 1);
      line_hold[1] = 3000;
      line_gap[0] = 2;
      code_all();
      wait_idle(200000);
      check_frames(3);
      check_count(0, 3, "RX_FRAMES");
      for (int i = 1; i < 8; i++) check_count(i, 0, $sformatf("event %0d", i));
    end

    // a duplicate of an earlier fragment is stale; a frame of a missing fragment is lost
    if (which == "all" || which == "stale") begin
      start_test("stale");
      set_line(0, 2, 1'b1);
      set_line(1, 2, 1'b1);
      cfg_assoc_valid[10] = 1'b1;
      lines = '{0, 1};
      frame(2, 300, 1, lines, 1);
      // resend fragment 2 of the first frame on line 1
      frag_q[1].push_back(frag_q[0][1]);
      frag_flag[1].push_back(FLAG_NONE);
      frame(2, 300, 2, lines, 1);
      p = make_payload(300, 3);
      s = secure_frame(2, 0, 64'd3, p, 1'b0);
      send_frame(2, s, lines, 2, -1, -1);
      frame(2, 300, 4, lines, 1);
      // two copies of one fragment at once, on both lines
      frame(2, 300, 5, lines, 1);
      frag_q[0].insert(frag_q[0].size() - 2, frag_q[1][frag_q[1].size() - 3]);
      frag_flag[0].push_back(FLAG_NONE);
      code_all();
      wait_idle(200000);
      check_frames(4);
      check_count(0, 4, "RX_FRAMES");
      check_count(5, 1 + 3 + 1, "RX_STALE_FRAGMENTS");
      check_count(4, 1, "RX_LOST_FRAGMENTS");
    end

    // a line that stops: the loss timer ends the frame
    if (which == "all" || which == "timer") begin
      start_test("timer");
      set_line(2, 3, 1'b1);
      set_line(3, 3, 1'b1);
      cfg_assoc_valid[14] = 1'b1;
      cfg_rx_loss_timer = 20'd3000;
      lines = '{2, 3};
      frame(3, 200, 1, lines, 1);
      p = make_payload(300, 2);
      s = secure_frame(3, 0, 64'd2, p, 1'b0);
      send_frame(3, s, lines, 5, -1, -1);
      code_all();
      for (int t = 0; t < 100000 && events[4] == 0; t++) @(posedge clk);
      wait_idle(200000);
      check_frames(1);
      check_count(4, 1, "RX_LOST_FRAGMENTS");
      // the group recovers at the next start fragment
      lines = '{3, 2};
      frame(3, 250, 3, lines, 1);
      code_all();
      wait_idle(200000);
      check_frames(2);
      check_count(0, 2, "RX_FRAMES");
    end

    // tag failure, replay of a frame right behind its original, invalid association
    if (which == "all" || which == "tag") begin
      start_test("tag");
      set_line(4, 4, 1'b1);
      cfg_assoc_valid[18] = 1'b1;
      lines = '{4};
      frame(4, 200, 1, lines, 1, 64'd10);
      p = make_payload(200, 2);
      s = secure_frame(4, 0, 64'd11, p, 1'b1);
      send_frame(4, s, lines, -1, -1, -1);
      frame(4, 300, 3, lines, 1, 64'd12);
      frame(4, 300, 3, lines, 0, 64'd12);
      frame(4, 300, 4, lines, 0, 64'd5);
      frame(4, 120, 5, lines, 1, 64'd13);
      p = make_payload(120, 6);
      s = secure_frame(4, 1, 64'd14, p, 1'b0);
      send_frame(4, s, lines, -1, -1, -1);
      code_all();
      wait_idle(200000);
      check_frames(3);
      check_count(0, 3, "RX_FRAMES");
      check_count(1, 1, "RX_TAG_FAILS");
      check_count(2, 2, "RX_REPLAY_DROPS");
      check_count(3, 1, "RX_INVALID_DROPS");
    end

    // eight one-line groups with long frames at once, a byte every 8 cycles
    if (which == "all" || which == "reserve") begin
      int t0;
      start_test("reserve");
      for (int n = 0; n < 8; n++) begin
        set_line(n, n, 1'b1);
        cfg_assoc_valid[4 * n + 2] = 1'b1;
        line_gap[n] = 8;
      end
      host_ready_pct = 80;
      // long fragments, so that the pages run out before the fragment records
      frag_size = 89;
      for (int k = 0; k < 3; k++) begin
        for (int n = 0; n < 8; n++) begin
          lines = '{n};
          frame(n, 1600, 10 * n + k, lines, 1);
        end
      end
      code_all();
      t0 = cycle;
      wait_idle(2000000);
      $display("  24 frames of 1,626 bytes in %0d cycles", cycle - t0 - 3000);
      check_frames(24);
      check_count(0, 24, "RX_FRAMES");
      for (int i = 1; i < 8; i++) check_count(i, 0, $sformatf("event %0d", i));
    end

    // one group on all eight lines, faster than the release, so that the buffer
    // fills and the frame due next completes on reserve pages
    if (which == "all" || which == "reserve8") begin
      int t0;
      start_test("reserve8");
      for (int n = 0; n < 8; n++) begin
        set_line(n, 2, 1'b1);
        line_gap[n] = 8;
      end
      cfg_assoc_valid[10] = 1'b1;
      frag_size = 89;
      host_ready_pct = 12;
      lines = '{0, 1, 2, 3, 4, 5, 6, 7};
      for (int k = 0; k < 16; k++) begin
        frame(2, 1600, k, lines, 1);
      end
      code_all();
      t0 = cycle;
      wait_idle(2000000);
      $display("  16 frames of 1,626 bytes in %0d cycles", cycle - t0 - 3000);
      check_frames(16);
      check_count(0, 16, "RX_FRAMES");
      for (int i = 1; i < 8; i++) check_count(i, 0, $sformatf("event %0d", i));
    end

    // the reserve owner's far end stops in mid-frame while the other groups wait
    // for pages; they must go on without it
    if (which == "all" || which == "owner_stall") begin
      start_test("owner_stall");
      for (int n = 0; n < 4; n++) begin
        set_line(n, n, 1'b1);
        cfg_assoc_valid[4 * n + 2] = 1'b1;
      end
      frag_size = 89;
      for (int k = 0; k < 4; k++) begin
        for (int n = 0; n < 4; n++) begin
          lines = '{n};
          frame(n, n == 0 ? 1600 : 600, 10 * n + k, lines, 1);
        end
      end
      owner_stall = 40000;
      stall_bytes = 1200;
      code_all();
      wait_idle(400000);
      check(stalled_group >= 0, "an owner was stalled");
      for (int n = 0; n < 4; n++) begin
        if (n != stalled_group) begin
          check(ready_low_max[n] < 10000, $sformatf("line %0d ready low for %0d cycles behind the stalled owner",
                                                    n, ready_low_max[n]));
        end
      end
      check_frames(16);
      check_count(0, 16, "RX_FRAMES");
      for (int i = 1; i < 8; i++) check_count(i, 0, $sformatf("event %0d", i));
    end

    // the owner frame's bytes wait for another group's line, which waits for a
    // page; the loss timer ends the stall where the pool cannot
    if (which == "all" || which == "owner_wait") begin
      owner_wait_settings(1'b0);
    end
    if (which == "all" || which == "owner_pair") begin
      owner_wait_settings(1'b1);
    end

    // the owner's frame holds no fragment when the far end stops its line
    if (which == "all" || which == "owner_empty") begin
      owner_empty_case();
    end

    // more than 63 fragments of one line held by frames that wait for the host
    if (which == "all" || which == "held") begin
      start_test("held");
      set_line(0, 0, 1'b1);
      cfg_assoc_valid[2] = 1'b1;
      host_ready_pct = 0;
      lines = '{0};
      for (int k = 0; k < 3; k++) begin
        frame(0, 1600, 50 + k, lines, 1);
      end
      code_all();
      for (int t = 0; t < 200000 && dut.u_buffer.held[0] < 7'd70; t++) begin
        @(posedge clk);
      end
      check(dut.u_buffer.held[0] >= 7'd70, $sformatf("fragments held on line 0: %0d", dut.u_buffer.held[0]));
      host_ready_pct = 100;
      wait_idle(200000);
      check_frames(3);
      check_count(0, 3, "RX_FRAMES");
      for (int i = 1; i < 8; i++) check_count(i, 0, $sformatf("event %0d", i));
    end

    // four lines of one group, lines 2 and 3 four frames ahead of lines 0 and 1
    if (which == "all" || which == "skew") begin
      start_test("skew");
      for (int n = 0; n < 4; n++) begin
        set_line(n, 5, 1'b1);
        line_gap[n] = 4;
      end
      cfg_assoc_valid[22] = 1'b1;
      lines = '{0, 1, 2, 3};
      frame(5, 1600, 99, lines, 1, 64'd1);
      code_all();
      wait_idle(200000);
      // about 1,700 cycles a frame on each line at a byte every 4 cycles
      for (int k = 0; k < 8; k++) begin
        frame(5, 1600, k, lines, 1, 64'(k + 2));
      end
      line_hold[0] = 4 * 1700;
      line_hold[1] = 4 * 1700;
      code_all();
      wait_idle(2000000);
      check_frames(9);
      check_count(0, 9, "RX_FRAMES");
      for (int i = 1; i < 8; i++) check_count(i, 0, $sformatf("event %0d", i));
    end

    // heavy back-pressure from the host with two groups interleaved
    if (which == "all" || which == "backpressure") begin
      start_test("backpressure");
      set_line(6, 6, 1'b1);
      set_line(7, 7, 1'b1);
      cfg_assoc_valid[26] = 1'b1;
      cfg_assoc_valid[30] = 1'b1;
      host_ready_pct = 10;
      for (int k = 0; k < 4; k++) begin
        lines = '{6};
        frame(6, 400 + 97 * k, k, lines, 1);
        lines = '{7};
        frame(7, 1000 - 131 * k, 20 + k, lines, 1);
      end
      code_all();
      wait_idle(2000000);
      check_frames(8);
      check_count(0, 8, "RX_FRAMES");
    end

    // LINE_CFG write to a line in mid-frame, then a core reset in mid-traffic
    if (which == "all" || which == "flush") begin
      start_test("flush");
      set_line(0, 1, 1'b1);
      set_line(1, 1, 1'b1);
      cfg_assoc_valid[6] = 1'b1;
      lines = '{0, 1};
      frame(1, 600, 1, lines, 1);
      frame(1, 600, 2, lines, 0);
      frame(1, 600, 3, lines, 0);
      code_all();
      wait (line_sent[0] > 800);
      taken = line_cfg_taken[1];
      check(dut.u_reseq.bytes[1] != 0, "flush: frame of group 1 in assembly at the write");
      set_line(1, 1, 1'b1);
      @(negedge clk);
      check(line_cfg_taken[1] == taken + 1, "flush: LINE_CFG write to line 1 taken in mid-frame");
      wait_idle(200000);
      check(got_frames.size() >= 1, "frame before the flush released");
      lines = '{1, 0};
      frame(1, 300, 4, lines, 1, 64'd20);
      code_all();
      wait_idle(200000);
      check(got_frames.size() >= 2 && got_frames[got_frames.size() - 1] == expect_frames[1][1],
            "frame after the flush released");
      check(dut.u_buffer.free_count >= 7'd108, $sformatf("free pages %0d", dut.u_buffer.free_count));
      check(dut.u_reseq.rec_free_count == 8'd120, "fragment records all free");

      lines = '{0, 1};
      frame(1, 1600, 5, lines, 0, 64'd21);
      code_all();
      wait (line_sent[0] > 500);
      rst_n = 1'b0;
      @(posedge clk);
      @(posedge clk);
      check(line_rx_ready == 8'd0 && !host_rx_tvalid, "ready and valid low in reset");
      repeat (10) @(posedge clk);
      for (int n = 0; n < 8; n++) begin
        line_q[n].delete();
      end
      rst_n = 1'b1;
      got_frames.delete();
      got_group.delete();
      for (int g = 0; g < 8; g++) begin
        expect_frames[g].delete();
      end
      for (int i = 0; i < 8; i++) events[i] = 0;
      @(posedge clk);
      set_line(0, 1, 1'b1);
      set_line(1, 1, 1'b1);
      frame(1, 700, 6, lines, 1, 64'd22);
      code_all();
      wait_idle(200000);
      check_frames(1);
    end

    // memory BIST on both ports of the four banks, with the core in reset
    if (which == "all" || which == "bist") begin
      $display("TEST bist");
      rst_n = 1'b0;
      @(negedge clk);
      mb_en = 1'b1;
      repeat (3) @(negedge clk);
      for (int b = 0; b < 4; b++) begin
        for (int a = 0; a < 512; a += 73) begin
          mb_men = 8'd1 << (2 * b);
          mb_wen = 1'b1;
          mb_addr = 9'(a);
          mb_din = {8'(b), 8'(a), 16'hC35A} ^ 32'(a * 977);
          mb_bm = 32'hFFFFFFFF;
          @(negedge clk);
        end
      end
      mb_wen = 1'b0;
      mb_men = 8'd0;
      @(negedge clk);
      for (int b = 0; b < 4; b++) begin
        for (int a = 0; a < 512; a += 73) begin
          logic [31:0] want;
          want = {8'(b), 8'(a), 16'hC35A} ^ 32'(a * 977);
          mb_men = 8'd2 << (2 * b);
          mb_ren = 1'b1;
          mb_addr = 9'(a);
          @(negedge clk);
          mb_men = 8'd0;
          mb_ren = 1'b0;
          repeat (2) @(negedge clk);
          check(rb_bist_qb[32*b +: 32] == want, $sformatf("BIST port B of bank %0d at %0d", b, a));
          mb_men = 8'd1 << (2 * b);
          mb_ren = 1'b1;
          @(negedge clk);
          mb_men = 8'd0;
          mb_ren = 1'b0;
          repeat (2) @(negedge clk);
          check(rb_bist_qa[32*b +: 32] == want, $sformatf("BIST port A of bank %0d at %0d", b, a));
        end
      end
      repeat (3) @(negedge clk);
      mb_en = 1'b0;
      repeat (3) @(negedge clk);
    end

    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) begin
      $error("rx_path unit bench failed");
    end
    $finish;
  end

endmodule
