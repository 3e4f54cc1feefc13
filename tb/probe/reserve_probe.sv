// Free pages and reserve owner of the RX buffer during +test=rx_start_reserve.
//
// A diagnostic beside the top-level bench, not part of it: it reaches inside the
// design, which the sign-off bench must not do, and is built only when named on
// the simulator's command line (tb/probe/README.rst). It follows the bench's
// reserve_phase and reserve_setting_index.
module reserve_probe;
  import bench_score_pkg::cycle;

  wire [6:0] free_count = shendi_bef_tb.dut.u_rx.u_buffer.free_count;
  wire [6:0] reserve_pages = shendi_bef_tb.dut.u_rx.u_buffer.reserve_pages;
  wire owner_valid = shendi_bef_tb.dut.u_rx.u_buffer.owner_valid;
  wire [2:0] owner_group = shendi_bef_tb.dut.u_rx.u_buffer.owner_group;
  wire owner_held = shendi_bef_tb.dut.u_rx.u_buffer.owner_held;
  wire any_grant = shendi_bef_tb.dut.u_rx.u_buffer.any_grant;
  wire general_ok = shendi_bef_tb.dut.u_rx.u_buffer.general_ok;
  wire [2:0] grant_line = shendi_bef_tb.dut.u_rx.u_buffer.grant_line;

  bit was_valid;
  bit was_held;
  bit after_held;
  int setting;
  int least;
  int least_after;
  int reserve_grants [8];
  int start_grants;
  int held_grants;
  int left_free;
  bit reported;
  string phase;

  function automatic void report();
    $display("PROBE setting %0d: least free %0d, %0d free as the held owner left, least free after that %0d, reserve pages taken after the start was sent %0d, while the owner was held %0d, by line %p",
             setting, least, left_free, least_after, start_grants, held_grants, reserve_grants);
    reported = 1;
  endfunction

  function automatic void clear();
    least = 200;
    least_after = 200;
    left_free = -1;
    start_grants = 0;
    held_grants = 0;
    after_held = 0;
    reported = 0;
    for (int n = 0; n < 8; n++)
      reserve_grants[n] = 0;
  endfunction

  initial begin
    was_valid = 0;
    was_held = 0;
    setting = -1;
    clear();
  end

  always @(posedge shendi_bef_tb.clk_core) begin
    phase = shendi_bef_tb.reserve_phase;
    if (phase != "" && shendi_bef_tb.reserve_setting_index != setting) begin
      if (setting >= 0 && !reported)
        report();
      setting = shendi_bef_tb.reserve_setting_index;
      clear();
    end
    if (phase == "owner" || phase == "start" || phase == "drain") begin
      if (int'(free_count) < least)
        least = int'(free_count);
      if (after_held && int'(free_count) < least_after)
        least_after = int'(free_count);
      if (any_grant && !general_ok) begin
        reserve_grants[grant_line]++;
        if (phase == "start")
          start_grants++;
        if (owner_valid && owner_held)
          held_grants++;
      end
      if (owner_valid && !was_valid)
        $display("PROBE [%0d] %s: group %0d owns the reserve, %0d free, R %0d", cycle, phase, owner_group,
                 free_count, reserve_pages);
      if (owner_valid && owner_held && !was_held)
        $display("PROBE [%0d] %s: owner group %0d held, %0d free", cycle, phase, owner_group, free_count);
      if (!owner_valid && was_valid) begin
        $display("PROBE [%0d] %s: owner left%s, %0d free", cycle, phase, was_held ? " from held" : "", free_count);
        if (was_held && !after_held) begin
          after_held = 1;
          left_free = int'(free_count);
        end
      end
    end
    if (phase == "" && setting >= 0 && !reported)
      report();
    was_valid = owner_valid;
    was_held = owner_valid && owner_held;
  end
endmodule

bind shendi_bef_tb reserve_probe reserve_probe_bound ();
