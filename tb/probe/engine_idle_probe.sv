// Idle cycles of the AES engine in the bench's sustained windows, by cause.
//
// A diagnostic beside the top-level bench, not part of it: it reaches inside the
// design, which the sign-off bench must not do (design check bench/inside), and it
// is built only when named on the Verilator command line (tb/probe/README.rst). It
// is bound into shendi_bef_tb and follows the bench's window_open and window_name.
//
// An idle cycle is one in which the engine computes no round (busy low). Each gap
// is charged to the cause read at the slot that went unused (phase 8 of a running
// block with no accept) or, while the engine waits idle, in each waiting cycle; the
// accept cycle and the two start-up cycles of the next block carry the cause of the
// wait before them.
module engine_idle_probe;

  localparam int TX_NONE = 0;      // no unit or tag of any frame in the ingress
  localparam int TX_HOST = 1;      // units only in part filled from the host
  localparam int TX_SETUP = 2;     // the head unit's group waits for salt, H or packet number
  localparam int TX_GHASH = 3;     // blocks wait for GHASH, or a tag for the previous frame's GHASH
  localparam int TX_FIFO = 4;      // no byte credit in the line partition, or the drain is behind
  localparam int TX_FLIGHT = 5;    // the block room is taken by jobs in flight
  localparam int TX_PIPE = 6;      // a job is being picked or issued
  localparam int TX_ORDER = 7;     // cut-through rules hold the unit back
  localparam int TX_OTHER = 8;
  localparam int TX_N = 9;

  localparam int RX_NONE = 0;      // no frame queued, checked or released
  localparam int RX_NEXT = 1;      // the release has issued its frame and waits for the next
  localparam int RX_BUDGET = 2;    // the release has two keystream blocks out or waiting
  localparam int RX_OTHER = 3;
  localparam int RX_N = 4;

  // sub-causes of RX_NEXT, from the tag pass of the next frame
  localparam int NX_QUEUE = 0;     // tag pass idle or reading the header, frame queued
  localparam int NX_SETUP = 1;     // tag pass in the set-up read
  localparam int NX_HASH = 2;      // tag pass hashing the frame (init, blocks, final compare)
  localparam int NX_REPLAY = 3;    // tag pass in the replay read
  localparam int NX_DONE = 4;      // next frame checked, release still ending the last one
  localparam int NX_NONE = 5;      // no next frame yet, release ending the last one
  localparam int NX_N = 6;

  localparam string TX_NAME [TX_N] = '{"no TX work", "TX plaintext arriving", "TX set-up/PN read",
                                       "TX GHASH busy", "TX FIFO/partition full", "TX jobs in flight",
                                       "TX pick pipeline", "TX cut-through order", "TX other"};
  localparam string RX_NAME [RX_N] = '{"no RX work", "RX release waits next frame",
                                       "RX release keystream budget", "RX other"};
  localparam string NX_NAME [NX_N] = '{"frame queued or header read", "set-up read", "GHASH tag pass",
                                       "replay read", "checked, release ending", "none yet, release ending"};

  longint idle;
  longint slots_missed;
  longint by [TX_N][RX_N];
  longint by_next [NX_N];
  longint h_jobs;
  longint tx_jobs;
  longint rx_jobs;
  real tx_credit_start;
  real rx_credit_start;
  int held_tx;
  int held_rx;
  int held_nx;
  int tx_at6;
  bit was_open;
  longint gh_tx;
  longint gh_rx;
  longint idle_gh [3];
  longint t_states [16];
  longint r_states [4];
  longint late_tx [TX_N];

  // sub-causes of TX_ORDER
  localparam int OR_THROUGH = 0;   // a started first fragment has units left
  localparam int OR_LEAD_WAIT = 1; // a lead unit waits for the pipeline to clear
  localparam int OR_LEAD_PIPE = 2; // only leads eligible, pipeline not clear
  localparam int OR_LEAD_OTHER = 3; // only leads eligible, another first fragment under way
  localparam int OR_OTHER = 4;
  localparam int OR_WAIT_JOBS = 5;  // lead waits: a job out
  localparam int OR_WAIT_BLOCKS = 6; // lead waits: blocks in the block FIFO
  localparam int OR_WAIT_TAG = 7;   // lead waits: a frame's tag job not out
  localparam int OR_WAIT_LATE = 8;  // lead waits: pipeline clear, flag not yet set
  localparam int OR_N = 9;
  localparam string OR_NAME [OR_N] = '{"first fragment under way", "lead waits for a clear pipeline",
                                       "lead alone, pipeline not clear", "lead alone, other fragment",
                                       "other", "lead waits, a job out", "lead waits, blocks in FIFO",
                                       "lead waits, tag job not out", "lead waits, flag a cycle late"};
  int order_why;
  int held_or;
  int or_at6;
  longint by_order [OR_N];

  function automatic int tx_cause();
    int c;
    bit has_work;
    bit elig;
    bit room;
    bit cred;
    bit setup_wait;
    bit partial;
    bit tag_cand;
    bit tag_ghash;
    bit tag_fifo;
    bit tag_flight;
    has_work = shendi_bef_tb.dut.u_tx.u_ingress.age_count != 0
               || shendi_bef_tb.dut.u_tx.u_ingress.end_tag != 0
               || shendi_bef_tb.dut.u_tx.u_ingress.job_valid;
    if (!has_work)
      return TX_NONE;
    if (shendi_bef_tb.dut.u_tx.u_ingress.pick_load || shendi_bef_tb.dut.u_tx.u_ingress.issue_load
        || shendi_bef_tb.dut.u_tx.u_ingress.issue_pause || shendi_bef_tb.dut.u_tx.u_ingress.job_valid)
      return TX_PIPE;
    elig = 0;
    cred = 0;
    setup_wait = 0;
    partial = 0;
    for (int e = 0; e < 8; e++) begin
      int s;
      int g;
      s = shendi_bef_tb.dut.u_tx.u_ingress.age[e];
      g = shendi_bef_tb.dut.u_tx.u_ingress.age_group[e];
      if (e >= shendi_bef_tb.dut.u_tx.u_ingress.age_count)
        continue;
      if (shendi_bef_tb.dut.u_tx.u_ingress.age_elig[e]) begin
        elig = 1;
        if (shendi_bef_tb.dut.u_tx.u_ingress.credit[g])
          cred = 1;
      end else if (!shendi_bef_tb.dut.u_tx.u_ingress.pt_void[s]) begin
        if (!shendi_bef_tb.dut.u_tx.u_ingress.pt_full[s])
          partial = 1;
        else if (!shendi_bef_tb.dut.u_tx.u_ingress.group_ready[g])
          setup_wait = 1;
      end
    end
    tag_cand = 0;
    tag_ghash = 0;
    tag_fifo = 0;
    tag_flight = 0;
    for (int g = 0; g < 8; g++) begin
      if (shendi_bef_tb.dut.u_tx.u_ingress.end_tag[g] && !shendi_bef_tb.dut.u_tx.u_ingress.group_units[g]) begin
        if (!shendi_bef_tb.dut.u_tx.u_ingress.group_ready[g]) begin
          setup_wait = 1;
          continue;
        end
        tag_cand = 1;
        if (shendi_bef_tb.dut.u_tx.u_ingress.tag_busy && shendi_bef_tb.dut.u_tx.u_ingress.tag_formed)
          tag_fifo = 1;
        else if (shendi_bef_tb.dut.u_tx.u_ingress.tag_busy)
          tag_ghash = 1;
        else if (!(shendi_bef_tb.dut.u_tx.u_ingress.commit_ok[g] && shendi_bef_tb.dut.u_tx.u_ingress.want_held[g]))
          tag_fifo = 1;
        else if (shendi_bef_tb.dut.u_tx.u_ingress.end_busy || !shendi_bef_tb.dut.u_tx.u_ingress.alone[g])
          tag_ghash = 1;
        else
          tag_flight = 1;
      end
    end
    room = shendi_bef_tb.dut.u_tx.u_ingress.block_room;
    if (elig) begin
      if (!room) begin
        if (shendi_bef_tb.dut.u_tx.u_ingress.block_used == 0)
          return TX_FLIGHT;
        if (shendi_bef_tb.dut.u_tx.u_ingress.used_by_hash > shendi_bef_tb.dut.u_tx.u_ingress.used_by_drain)
          return TX_GHASH;
        return TX_FIFO;
      end
      if (!cred)
        return TX_FIFO;
      if (shendi_bef_tb.dut.u_tx.u_ingress.through_busy)
        order_why = OR_THROUGH;
      else if (shendi_bef_tb.dut.u_tx.u_ingress.lead_waiting) begin
        if (shendi_bef_tb.dut.u_tx.u_ingress.jobs_total != 0)
          order_why = OR_WAIT_JOBS;
        else if (shendi_bef_tb.dut.u_tx.u_ingress.block_used != 0)
          order_why = OR_WAIT_BLOCKS;
        else if (shendi_bef_tb.dut.u_tx.u_ingress.tag_wait)
          order_why = OR_WAIT_TAG;
        else
          order_why = OR_WAIT_LATE;
      end
      else if (!shendi_bef_tb.dut.u_tx.u_ingress.pipe_clear)
        order_why = OR_LEAD_PIPE;
      else if (shendi_bef_tb.dut.u_tx.u_ingress.lead_hold != 0)
        order_why = OR_LEAD_OTHER;
      else
        order_why = OR_OTHER;
      return TX_ORDER;
    end
    if (tag_cand) begin
      if (tag_fifo)
        return TX_FIFO;
      if (tag_ghash)
        return TX_GHASH;
      if (tag_flight)
        return TX_FLIGHT;
      return TX_OTHER;
    end
    if (setup_wait)
      return TX_SETUP;
    if (partial)
      return TX_HOST;
    return TX_OTHER;
  endfunction

  function automatic int rx_cause(output int next);
    bit release_left;
    bit next_frame;
    int t;
    next = NX_NONE;
    release_left = shendi_bef_tb.dut.u_rx.u_check.r_state == 2'd1 && shendi_bef_tb.dut.u_rx.u_check.r_pass
                   && shendi_bef_tb.dut.u_rx.u_check.r_issued != shendi_bef_tb.dut.u_rx.u_check.r_blocks;
    if (release_left)
      return RX_BUDGET;
    t = shendi_bef_tb.dut.u_rx.u_check.t_state;
    next_frame = t != 0 || shendi_bef_tb.dut.u_rx.u_check.frame_valid;
    if (!next_frame && shendi_bef_tb.dut.u_rx.u_check.r_state == 2'd0)
      return RX_NONE;
    case (t)
      0, 1, 2: next = next_frame ? NX_QUEUE : NX_NONE;
      3, 4: next = NX_SETUP;
      5, 6, 7, 8: next = NX_HASH;
      9, 10: next = NX_REPLAY;
      11: next = NX_QUEUE;
      default: next = NX_DONE;
    endcase
    return RX_NEXT;
  endfunction

  always @(posedge shendi_bef_tb.clk_core) begin
    bit busy;
    bit pending;
    bit accept;
    bit slot_missed;
    int now_tx;
    if (shendi_bef_tb.window_open) begin
      if (!was_open) begin
        idle = 0;
        slots_missed = 0;
        h_jobs = 0;
        tx_jobs = 0;
        rx_jobs = 0;
        tx_credit_start = shendi_bef_tb.txs.blocks;
        rx_credit_start = shendi_bef_tb.rxs.blocks;
        foreach (by[i, j]) by[i][j] = 0;
        foreach (by_next[i]) by_next[i] = 0;
        held_tx = TX_OTHER;
        held_rx = RX_OTHER;
        held_nx = NX_NONE;
        gh_tx = 0;
        gh_rx = 0;
        foreach (idle_gh[i]) idle_gh[i] = 0;
        foreach (t_states[i]) t_states[i] = 0;
        foreach (r_states[i]) r_states[i] = 0;
        foreach (late_tx[i]) late_tx[i] = 0;
        foreach (by_order[i]) by_order[i] = 0;
        tx_at6 = TX_OTHER;
      end
      if (shendi_bef_tb.dut.u_crypto.u_ghash.busy) begin
        if (shendi_bef_tb.dut.u_crypto.u_ghash.active_context == 4'd8)
          gh_rx++;
        else
          gh_tx++;
      end
      t_states[shendi_bef_tb.dut.u_rx.u_check.t_state]++;
      r_states[shendi_bef_tb.dut.u_rx.u_check.r_state]++;
      busy = shendi_bef_tb.dut.u_crypto.u_aes_engine.busy;
      pending = shendi_bef_tb.dut.u_crypto.u_aes_engine.pending;
      accept = shendi_bef_tb.dut.u_crypto.u_aes_engine.accept;
      slot_missed = busy && shendi_bef_tb.dut.u_crypto.u_aes_engine.phase == 4'd8 && !accept;
      // a TX job picked after phase 6 comes too late for the slot of phase 8
      if (busy && shendi_bef_tb.dut.u_crypto.u_aes_engine.phase == 4'd6) begin
        tx_at6 = tx_cause();
        or_at6 = order_why;
      end
      if (slot_missed)
        late_tx[tx_at6]++;
      if (accept && shendi_bef_tb.dut.u_crypto.u_aes_engine.pick_h)
        h_jobs++;
      if (accept && shendi_bef_tb.dut.u_crypto.u_aes_engine.pick_tx)
        tx_jobs++;
      if (accept && shendi_bef_tb.dut.u_crypto.u_aes_engine.pick_rx)
        rx_jobs++;
      if (slot_missed) begin
        held_tx = tx_at6 == TX_PIPE ? tx_cause() : tx_at6;
        held_or = tx_at6 == TX_PIPE ? order_why : or_at6;
        held_rx = rx_cause(held_nx);
      end else if (!busy && !pending && !accept) begin
        // a job on its way keeps the cause of the wait before it
        now_tx = tx_cause();
        if (now_tx != TX_PIPE) begin
          held_tx = now_tx;
          held_or = order_why;
        end
        held_rx = rx_cause(held_nx);
      end
      if (slot_missed)
        slots_missed++;
      if (!busy) begin
        idle_gh[!shendi_bef_tb.dut.u_crypto.u_ghash.busy ? 0
                : shendi_bef_tb.dut.u_crypto.u_ghash.active_context == 4'd8 ? 2 : 1]++;
        idle++;
        by[held_tx][held_rx]++;
        if (held_tx == TX_ORDER)
          by_order[held_or]++;
        if (held_rx == RX_NEXT)
          by_next[held_nx]++;
      end
    end else if (was_open) begin
      report();
    end
    was_open = shendi_bef_tb.window_open;
  end

  // headline causes, as the run record names them
  localparam int C_NONE = 0;       // no job in either direction
  localparam int C_RX_NEXT = 1;    // RX release waiting for its next frame
  localparam int C_SETUP = 2;      // set-up or key reads
  localparam int C_GHASH = 3;      // GHASH busy
  localparam int C_FIFO = 4;       // TX FIFO or line partition full
  localparam int C_OTHER = 5;      // any other
  localparam int C_N = 6;
  localparam string C_NAME [C_N] = '{"no job in either direction", "RX release waiting for its next frame",
                                     "set-up or key reads", "GHASH busy", "TX FIFO or line partition full",
                                     "any other"};

  // RX is charged first: with RX waiting for its next frame the slot would have
  // been RX's turn, and the TX cause says why TX did not fill it; with no RX
  // work the TX cause alone holds the slot
  function automatic int headline(int t, int r);
    if (t == TX_NONE && r == RX_NONE)
      return C_NONE;
    if (r == RX_NEXT)
      return C_RX_NEXT;
    if (r == RX_BUDGET || r == RX_OTHER)
      return C_OTHER;
    case (t)
      TX_SETUP: return C_SETUP;
      TX_GHASH: return C_GHASH;
      TX_FIFO: return C_FIFO;
      default: return C_OTHER;
    endcase
  endfunction

  function automatic void report();
    longint head [C_N];
    longint next_tx [TX_N];
    real tx_credit;
    real rx_credit;
    string w;
    w = shendi_bef_tb.window_name;
    foreach (head[c]) head[c] = 0;
    foreach (next_tx[t]) next_tx[t] = 0;
    foreach (by[t, r]) begin
      head[headline(t, r)] += by[t][r];
      if (r == RX_NEXT)
        next_tx[t] += by[t][r];
    end
    $display("  engine idle%s: %0d cycles (%0.1f%%), %0d slots missed while running", w, idle,
             100.0 * real'(idle) / real'(bench_score_pkg::cycle - shendi_bef_tb.window_start), slots_missed);
    for (int c = 0; c < C_N; c++)
      $display("    idle%s %-40s %6d", w, C_NAME[c], head[c]);
    for (int k = 0; k < NX_N; k++)
      if (by_next[k] != 0)
        $display("      idle%s RX next frame %-28s %6d", w, NX_NAME[k], by_next[k]);
    for (int t = 0; t < TX_N; t++)
      if (next_tx[t] != 0)
        $display("      idle%s RX next frame, TX held by %-24s %6d", w, TX_NAME[t], next_tx[t]);
    for (int k = 0; k < OR_N; k++)
      if (by_order[k] != 0)
        $display("      idle%s TX cut-through order, %-32s %6d", w, OR_NAME[k], by_order[k]);
    foreach (by[t, r])
      if (by[t][r] != 0)
        $display("      idle%s TX %-24s RX %-28s %6d", w, TX_NAME[t], RX_NAME[r], by[t][r]);
    $display("    GHASH busy%s: TX %0d, RX %0d cycles; tag pass idle %0d, waiting for the release %0d; release idle %0d",
             w, gh_tx, gh_rx, t_states[0], t_states[12], r_states[0]);
    $display("    engine idle%s with GHASH idle %0d, multiplying for TX %0d, for RX %0d", w, idle_gh[0], idle_gh[1],
             idle_gh[2]);
    // blocks the engine took in the window against the blocks the bench credited in it
    tx_credit = shendi_bef_tb.txs.blocks - tx_credit_start;
    rx_credit = shendi_bef_tb.rxs.blocks - rx_credit_start;
    $display("    engine jobs%s: TX %0d, RX %0d, H %0d; credited TX %0.1f, RX %0.1f; taken and not yet credited TX %0.1f, RX %0.1f",
             w, tx_jobs, rx_jobs, h_jobs, tx_credit, rx_credit, real'(tx_jobs) - tx_credit, real'(rx_jobs) - rx_credit);
  endfunction

endmodule

bind shendi_bef_tb engine_idle_probe u_engine_idle_probe ();
