`timescale 1ns/1ps

module ctrl_tb;

  localparam real CORE_PERIOD = 8.5;
  localparam real FABRIC_PERIOD = 16.667;

  // register offsets
  localparam logic [11:0] A_ID = 12'h000;
  localparam logic [11:0] A_FRAG_SIZE = 12'h004;
  localparam logic [11:0] A_TX_TIMEOUT = 12'h008;
  localparam logic [11:0] A_RX_LOSS_TIMER = 12'h00C;
  localparam logic [11:0] A_IRQ_STATUS = 12'h010;
  localparam logic [11:0] A_IRQ_ENABLE = 12'h014;
  localparam logic [11:0] A_TX_AN = 12'h018;
  localparam logic [11:0] A_TX_LINE_STATUS = 12'h01C;
  localparam logic [11:0] A_LINE_CFG = 12'h020;
  localparam logic [11:0] A_KEY = 12'h040;
  localparam logic [11:0] A_SALT = 12'h050;
  localparam logic [11:0] A_PN_INIT_LO = 12'h054;
  localparam logic [11:0] A_PN_INIT_HI = 12'h058;
  localparam logic [11:0] A_KEY_CMD = 12'h05C;
  localparam logic [11:0] A_ASSOC_VALID = 12'h060;
  localparam logic [11:0] A_ASSOC_EXHAUSTED = 12'h064;
  localparam logic [11:0] A_COUNTER = 12'h080;

  typedef enum {OKAY, ERROR, CUT} resp_t;

  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fabric_n = 1'b0;
  logic rst_core_sync_n;
  logic rst_fabric_sync_n;

  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = 12'd0;
  logic [1:0]  ahb_htrans = 2'd0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = 32'd0;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        ahb_irq;

  logic         xfer_req;
  logic         xfer_write;
  logic [9:0]   xfer_addr;
  logic [31:0]  xfer_wdata;
  logic         xfer_ack;
  logic         xfer_err;
  logic [31:0]  xfer_rdata;

  logic [6:0]   cfg_frag_size;
  logic [7:0]   cfg_line_member;
  logic [23:0]  cfg_line_group;
  logic [63:0]  cfg_line_weight;
  logic [127:0] cfg_line_cost;
  logic [7:0]   cfg_line_cfg_wr;
  logic [7:0]   cfg_tx_an;
  logic [31:0]  cfg_assoc_valid;
  logic [19:0]  cfg_tx_timeout;
  logic [19:0]  cfg_rx_loss_timer;

  logic [7:0]   tx_events = 8'd0;
  logic [7:0]   rx_events = 8'd0;
  logic [7:0]   tx_line_down = 8'h00;
  logic [31:0]  tx_assoc_busy = 32'd0;
  logic [31:0]  rx_assoc_busy = 32'd0;
  logic [31:0]  assoc_exhausted;

  logic         inst_valid;
  logic         inst_ready;
  logic [4:0]   inst_assoc;
  logic [127:0] inst_key;
  logic [31:0]  inst_salt;
  logic         inst_done;
  logic         pn_inst_valid;
  logic         pn_inst_ready;
  logic [4:0]   pn_inst_assoc;
  logic [63:0]  pn_inst_value;

  logic         tx_pn_valid = 1'b0;
  logic         tx_pn_ready;
  logic [4:0]   tx_pn_assoc = 5'd0;
  logic         tx_pn_rsp_valid;
  logic [63:0]  tx_pn_rsp_pn;
  logic         tx_pn_rsp_exhausted;
  logic         rx_replay_valid = 1'b0;
  logic         rx_replay_ready;
  logic [4:0]   rx_replay_assoc = 5'd0;
  logic [63:0]  rx_replay_pn = 64'd0;
  logic         rx_replay_rsp_valid;
  logic         rx_replay_rsp_ok;
  logic [63:0]  pn_bist_q;

  int passed = 0;
  int failed = 0;

  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  always #(FABRIC_PERIOD / 2.0) clk_fabric = ~clk_fabric;

  initial begin
    #20ms;
    $fatal(1, "ctrl_tb: timeout");
  end

  // design under test
  reset_sync u_rst_core (
    .clk(clk_core),
    .rst_in_n(rst_core_n),
    .test_mode(1'b0),
    .rst_out_n(rst_core_sync_n)
  );

  reset_sync u_rst_fabric (
    .clk(clk_fabric),
    .rst_in_n(rst_fabric_n),
    .test_mode(1'b0),
    .rst_out_n(rst_fabric_sync_n)
  );

  ahb_slave u_ahb (
    .clk(clk_fabric),
    .rst_n(rst_fabric_sync_n),
    .core_rst_n(rst_core_sync_n),
    .hsel(ahb_hsel),
    .haddr(ahb_haddr),
    .htrans(ahb_htrans),
    .hwrite(ahb_hwrite),
    .hsize(ahb_hsize),
    .hwdata(ahb_hwdata),
    .hready(ahb_hreadyout),
    .hreadyout(ahb_hreadyout),
    .hresp(ahb_hresp),
    .hrdata(ahb_hrdata),
    .xfer_req(xfer_req),
    .xfer_write(xfer_write),
    .xfer_addr(xfer_addr),
    .xfer_wdata(xfer_wdata),
    .xfer_ack(xfer_ack),
    .xfer_err(xfer_err),
    .xfer_rdata(xfer_rdata)
  );

  cfg_regs u_cfg (
    .clk(clk_core),
    .rst_n(rst_core_sync_n),
    .fabric_rst_n(rst_fabric_sync_n),
    .xfer_req(xfer_req),
    .xfer_write(xfer_write),
    .xfer_addr(xfer_addr),
    .xfer_wdata(xfer_wdata),
    .xfer_ack(xfer_ack),
    .xfer_err(xfer_err),
    .xfer_rdata(xfer_rdata),
    .cfg_frag_size(cfg_frag_size),
    .cfg_line_member(cfg_line_member),
    .cfg_line_group(cfg_line_group),
    .cfg_line_weight(cfg_line_weight),
    .cfg_line_cost(cfg_line_cost),
    .cfg_line_cfg_wr(cfg_line_cfg_wr),
    .cfg_tx_an(cfg_tx_an),
    .cfg_assoc_valid(cfg_assoc_valid),
    .cfg_tx_timeout(cfg_tx_timeout),
    .cfg_rx_loss_timer(cfg_rx_loss_timer),
    .tx_events(tx_events),
    .rx_events(rx_events),
    .tx_line_down(tx_line_down),
    .tx_assoc_busy(tx_assoc_busy),
    .rx_assoc_busy(rx_assoc_busy),
    .assoc_exhausted(assoc_exhausted),
    .inst_valid(inst_valid),
    .inst_ready(inst_ready),
    .inst_assoc(inst_assoc),
    .inst_key(inst_key),
    .inst_salt(inst_salt),
    .inst_done(inst_done),
    .pn_inst_valid(pn_inst_valid),
    .pn_inst_ready(pn_inst_ready),
    .pn_inst_assoc(pn_inst_assoc),
    .pn_inst_value(pn_inst_value),
    .irq(ahb_irq)
  );

  pn_store u_pn (
    .clk(clk_core),
    .rst_n(rst_core_sync_n),
    .test_mode(1'b0),
    .tx_pn_valid(tx_pn_valid),
    .tx_pn_ready(tx_pn_ready),
    .tx_pn_assoc(tx_pn_assoc),
    .tx_pn_rsp_valid(tx_pn_rsp_valid),
    .tx_pn_rsp_pn(tx_pn_rsp_pn),
    .tx_pn_rsp_exhausted(tx_pn_rsp_exhausted),
    .rx_replay_valid(rx_replay_valid),
    .rx_replay_ready(rx_replay_ready),
    .rx_replay_assoc(rx_replay_assoc),
    .rx_replay_pn(rx_replay_pn),
    .rx_replay_rsp_valid(rx_replay_rsp_valid),
    .rx_replay_rsp_ok(rx_replay_rsp_ok),
    .pn_inst_valid(pn_inst_valid),
    .pn_inst_ready(pn_inst_ready),
    .pn_inst_assoc(pn_inst_assoc),
    .pn_inst_value(pn_inst_value),
    .assoc_exhausted(assoc_exhausted),
    .mb_en(1'b0),
    .mb_men(1'b0),
    .mb_wen(1'b0),
    .mb_ren(1'b0),
    .mb_addr(6'd0),
    .mb_din(64'd0),
    .mb_bm(64'd0),
    .pn_bist_q(pn_bist_q)
  );

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // key expansion stand-in: takes an install when idle, reports it done
  // after a fixed time
  int          expand_count = 0;
  int          install_count = 0;
  logic [4:0]  installed_assoc;
  logic [127:0] installed_key;
  logic [31:0] installed_salt;

  assign inst_ready = (expand_count == 0) && rst_core_sync_n;

  always @(posedge clk_core) begin
    inst_done <= 1'b0;
    if (inst_valid && inst_ready) begin
      expand_count <= 30;
      installed_assoc <= inst_assoc;
      installed_key <= inst_key;
      installed_salt <= inst_salt;
      install_count <= install_count + 1;
    end else if (expand_count == 1) begin
      expand_count <= 0;
      inst_done <= 1'b1;
    end else if (expand_count > 1) begin
      expand_count <= expand_count - 1;
    end
    if (!rst_core_sync_n) begin
      expand_count <= 0;
    end
  end

  // an install must never start while its association is in use or valid
  always @(negedge clk_core) begin
    if (inst_valid) begin
      check(!tx_assoc_busy[inst_assoc] && !rx_assoc_busy[inst_assoc], "install while the association is busy");
      check(!cfg_assoc_valid[inst_assoc], "install while the association is valid");
    end
    if (pn_inst_valid) begin
      check(!cfg_assoc_valid[pn_inst_assoc], "PN write while the association is valid");
    end
  end

  // a member line always carries its correct cost
  function automatic logic [15:0] line_cost_of(input logic [7:0] weight);
    return (weight == 8'd0) ? 16'd0 : 16'(32'd65535 / 32'(weight));
  endfunction

  int cost_writes [8];
  int cost_started [8];
  int cost_latency_max = 0;
  int core_cycle = 0;

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
    for (int n = 0; n < 8; n++) begin
      if (u_cfg.line_write[n]) begin
        cost_started[n] <= core_cycle;
      end
      if (cfg_line_cfg_wr[n] && core_cycle - cost_started[n] > cost_latency_max) begin
        cost_latency_max <= core_cycle - cost_started[n];
      end
    end
  end

  always @(negedge clk_core) begin
    if (rst_core_sync_n) begin
      for (int n = 0; n < 8; n++) begin
        if (cfg_line_member[n]) begin
          check(cfg_line_cost[16 * n +: 16] == line_cost_of(cfg_line_weight[8 * n +: 8]),
                $sformatf("line %0d member with cost %0d, weight %0d", n, cfg_line_cost[16 * n +: 16], cfg_line_weight[8 * n +: 8]));
        end
        if (cfg_line_cfg_wr[n]) begin
          cost_writes[n]++;
          check(cfg_line_cost[16 * n +: 16] == line_cost_of(cfg_line_weight[8 * n +: 8]), $sformatf("line %0d cost at its write pulse", n));
        end
      end
    end
  end

  // Line membership. A write that leaves a member enabled in its group with a nonzero weight keeps it in
  // cfg_line_member, and any other write takes the line out until its cost is written.
  bit          member_model [8];
  bit          enable_model [8];
  logic [2:0]  group_model [8];
  bit          write_coming [8];
  logic [31:0] write_data [8];
  int          kept_writes = 0;
  int          out_writes = 0;
  int          out_cycles_max = 0;
  int          out_cycles [8];

  always @(negedge clk_core) begin
    for (int n = 0; n < 8; n++) begin
      write_coming[n] = 1'b0;
      if (!rst_core_sync_n) begin
        member_model[n] = 1'b0;
        enable_model[n] = 1'b0;
        group_model[n] = 3'd0;
        out_cycles[n] = 0;
      end else begin
        if (cfg_line_cfg_wr[n]) begin
          member_model[n] = enable_model[n];
          out_cycles[n] = 0;
        end
        if (member_model[n] && !cfg_line_member[n]) begin
          check(0, $sformatf("line %0d out of its group after a write that keeps it", n));
        end else if (!member_model[n] && cfg_line_member[n]) begin
          check(0, $sformatf("line %0d a member before its cost is written", n));
        end
        if (!member_model[n] && enable_model[n]) begin
          out_cycles[n]++;
          if (out_cycles[n] > out_cycles_max) begin
            out_cycles_max = out_cycles[n];
          end
        end
        write_coming[n] = u_cfg.line_write[n];
        write_data[n] = u_cfg.access_wdata;
      end
    end
  end

  always @(posedge clk_core) begin
    bit kept;
    for (int n = 0; n < 8; n++) begin
      if (write_coming[n] && rst_core_sync_n) begin
        kept = member_model[n] && write_data[n][3] && write_data[n][2:0] == group_model[n]
               && write_data[n][15:8] != 8'd0;
        member_model[n] = kept;
        enable_model[n] = write_data[n][3];
        group_model[n] = write_data[n][2:0];
        if (kept) begin
          kept_writes++;
        end else begin
          out_writes++;
        end
      end
    end
  end

  // record of the accesses the core performed; an access takes effect at the
  // rising edge that ends its cycle, unless the core reset came first
  typedef struct {
    realtime     when;
    bit          write;
    logic [9:0]  addr;
    logic [31:0] wdata;
    logic [31:0] rdata;
  } access_t;

  access_t     access_log [$];
  bit          access_pending = 1'b0;
  access_t     pending_access;
  realtime     core_reset_fall = -1.0;
  realtime     core_reset_rise = -1.0;

  always @(negedge clk_core) begin
    access_pending = u_cfg.access;
    pending_access.when = $realtime;
    pending_access.write = u_cfg.access_write;
    pending_access.addr = u_cfg.access_addr;
    pending_access.wdata = u_cfg.access_wdata;
    pending_access.rdata = u_cfg.read_value;
  end

  always @(posedge clk_core) begin
    if (access_pending && rst_core_sync_n) begin
      access_log.push_back(pending_access);
    end
    access_pending = 1'b0;
  end

  always @(negedge rst_core_sync_n) begin
    core_reset_fall = $realtime;
  end

  always @(posedge rst_core_sync_n) begin
    core_reset_rise = $realtime;
  end

  // AHB master; it drives just after the falling edge and looks at the slave
  // half a cycle before the rising edge that samples
  int ahb_errors_single = 0;
  int data_cycles_min = 1000;
  int data_cycles_max = 0;
  realtime fabric_fall = 0.0;

  always @(posedge clk_fabric) begin
    fabric_fall = $realtime + FABRIC_PERIOD / 2.0;
  end

  task automatic ahb_transfer(input bit write, input logic [11:0] addr, input logic [2:0] size,
                              input logic [31:0] wdata, output logic [31:0] rdata, output resp_t resp,
                              output realtime address_time);
    bit error_first;
    int data_cycles;

    if (clk_fabric || $realtime > fabric_fall + 1.0) begin
      @(negedge clk_fabric);
    end
    while (!rst_fabric_sync_n) begin
      @(negedge clk_fabric);
    end
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr <= addr;
    ahb_hwrite <= write;
    ahb_hsize <= size;
    #1;
    while (!ahb_hreadyout) begin
      @(negedge clk_fabric);
      #1;
    end
    address_time = $realtime;
    @(negedge clk_fabric);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwdata <= write ? wdata : 32'hDEAD_BEEF;
    rdata = 32'd0;
    error_first = 1'b0;
    data_cycles = 1;
    forever begin
      #1;
      if (!rst_fabric_sync_n) begin
        resp = CUT;
        return;
      end
      if (ahb_hreadyout) begin
        if (ahb_hresp) begin
          resp = ERROR;
          if (!error_first) begin
            ahb_errors_single++;
          end
        end else begin
          resp = OKAY;
          rdata = ahb_hrdata;
          if (data_cycles < data_cycles_min) begin
            data_cycles_min = data_cycles;
          end
          if (data_cycles > data_cycles_max) begin
            data_cycles_max = data_cycles;
          end
        end
        return;
      end
      if (error_first) begin
        ahb_errors_single++;
      end
      error_first = ahb_hresp;
      @(negedge clk_fabric);
      data_cycles++;
    end
  endtask

  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] data, output resp_t resp);
    logic [31:0] rdata;
    realtime when;
    ahb_transfer(1'b1, addr, 3'd2, data, rdata, resp, when);
    @(negedge clk_fabric);
  endtask

  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] data, output resp_t resp);
    realtime when;
    ahb_transfer(1'b0, addr, 3'd2, 32'd0, data, resp, when);
    @(negedge clk_fabric);
  endtask

  task automatic write_ok(input logic [11:0] addr, input logic [31:0] data);
    resp_t resp;
    ahb_write(addr, data, resp);
    check(resp == OKAY, $sformatf("write %03h = %h: %s", addr, data, resp.name()));
  endtask

  task automatic write_error(input logic [11:0] addr, input logic [31:0] data);
    resp_t resp;
    ahb_write(addr, data, resp);
    check(resp == ERROR, $sformatf("write %03h = %h: %s, expected ERROR", addr, data, resp.name()));
  endtask

  task automatic read_expect(input logic [11:0] addr, input logic [31:0] expected);
    resp_t resp;
    logic [31:0] data;
    ahb_read(addr, data, resp);
    check(resp == OKAY && data == expected, $sformatf("read %03h = %h (%s), expected %h", addr, data, resp.name(), expected));
  endtask

  task automatic read_error(input logic [11:0] addr);
    resp_t resp;
    logic [31:0] data;
    ahb_read(addr, data, resp);
    check(resp == ERROR, $sformatf("read %03h: %s, expected ERROR", addr, resp.name()));
  endtask

  task automatic read_value(input logic [11:0] addr, output logic [31:0] data);
    resp_t resp;
    ahb_read(addr, data, resp);
    check(resp == OKAY, $sformatf("read %03h: %s", addr, resp.name()));
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic fabric_cycles(input int count);
    repeat (count) @(negedge clk_fabric);
  endtask

  task automatic reset_both(input real length);
    rst_core_n <= 1'b0;
    rst_fabric_n <= 1'b0;
    #(length);
    rst_core_n <= 1'b1;
    rst_fabric_n <= 1'b1;
    @(posedge rst_core_sync_n);
    @(negedge clk_fabric);
  endtask

  // event pulses, one cycle each, in the core domain
  task automatic pulse_events(input logic [7:0] tx, input logic [7:0] rx);
    @(negedge clk_core);
    tx_events <= tx;
    rx_events <= rx;
    @(negedge clk_core);
    tx_events <= 8'd0;
    rx_events <= 8'd0;
  endtask

  // PN requests from the stand-in TX and RX paths
  task automatic tx_pn_request(input logic [4:0] assoc, output logic [63:0] pn, output logic exhausted);
    @(negedge clk_core);
    tx_pn_valid <= 1'b1;
    tx_pn_assoc <= assoc;
    #1;
    while (!tx_pn_ready) begin
      @(negedge clk_core);
      #1;
    end
    @(negedge clk_core);
    tx_pn_valid <= 1'b0;
    while (!tx_pn_rsp_valid) begin
      @(negedge clk_core);
    end
    pn = tx_pn_rsp_pn;
    exhausted = tx_pn_rsp_exhausted;
  endtask

  task automatic replay_request(input logic [4:0] assoc, input logic [63:0] pn, output logic ok);
    @(negedge clk_core);
    rx_replay_valid <= 1'b1;
    rx_replay_assoc <= assoc;
    rx_replay_pn <= pn;
    #1;
    while (!rx_replay_ready) begin
      @(negedge clk_core);
      #1;
    end
    @(negedge clk_core);
    rx_replay_valid <= 1'b0;
    while (!rx_replay_rsp_valid) begin
      @(negedge clk_core);
    end
    ok = rx_replay_rsp_ok;
  endtask

  task automatic wait_key_idle();
    logic [31:0] value;
    int polls;
    polls = 0;
    do begin
      read_value(A_KEY_CMD, value);
      polls++;
    end while (value[31] && polls < 200);
    check(!value[31], "key command finishes");
  endtask

  // register access
  task automatic test_registers();
    logic [31:0] value;

    read_expect(A_ID, 32'h5BEF_0100);
    read_expect(A_FRAG_SIZE, 32'd64);
    read_expect(A_TX_TIMEOUT, 32'd65535);
    read_expect(A_RX_LOSS_TIMER, 32'd65535);
    read_expect(A_IRQ_STATUS, 32'd0);
    read_expect(A_IRQ_ENABLE, 32'd0);
    read_expect(A_TX_AN, 32'd0);
    tx_line_down <= 8'hA6;
    read_expect(A_TX_LINE_STATUS, 32'h0000_00A6);
    tx_line_down <= 8'h00;
    for (int n = 0; n < 8; n++) begin
      read_expect(A_LINE_CFG + 12'(4 * n), 32'd0);
    end
    for (int i = 0; i < 5; i++) begin
      read_expect(A_KEY + 12'(4 * i), 32'd0);
    end
    read_expect(A_PN_INIT_LO, 32'd1);
    read_expect(A_PN_INIT_HI, 32'd0);
    read_expect(A_KEY_CMD, 32'd0);
    read_expect(A_ASSOC_VALID, 32'd0);
    read_expect(A_ASSOC_EXHAUSTED, 32'd0);
    for (int i = 0; i < 13; i++) begin
      read_expect(A_COUNTER + 12'(4 * i), 32'd0);
    end

    // value checks
    write_ok(A_FRAG_SIZE, 32'd89);
    read_expect(A_FRAG_SIZE, 32'd89);
    check(cfg_frag_size == 7'd89, "cfg_frag_size");
    write_error(A_FRAG_SIZE, 32'd90);
    write_error(A_FRAG_SIZE, 32'd63);
    write_error(A_FRAG_SIZE, 32'h0000_0140);
    write_error(A_FRAG_SIZE, 32'h8000_0040);
    read_expect(A_FRAG_SIZE, 32'd89);
    write_ok(A_FRAG_SIZE, 32'd64);
    read_expect(A_FRAG_SIZE, 32'd64);
    write_error(A_TX_TIMEOUT, 32'd0);
    write_error(A_TX_TIMEOUT, 32'hFFF0_0000);
    write_ok(A_TX_TIMEOUT, 32'h000F_FFFF);
    read_expect(A_TX_TIMEOUT, 32'h000F_FFFF);
    check(cfg_tx_timeout == 20'hF_FFFF, "cfg_tx_timeout");
    write_ok(A_TX_TIMEOUT, 32'd1);
    read_expect(A_TX_TIMEOUT, 32'd1);
    write_error(A_RX_LOSS_TIMER, 32'd0);
    write_ok(A_RX_LOSS_TIMER, 32'd12345);
    read_expect(A_RX_LOSS_TIMER, 32'd12345);
    check(cfg_rx_loss_timer == 20'd12345, "cfg_rx_loss_timer");
    write_ok(A_TX_AN, 32'hFFFF_FF5A);
    read_expect(A_TX_AN, 32'h0000_005A);
    check(cfg_tx_an == 8'h5A, "cfg_tx_an");
    write_ok(A_PN_INIT_LO, 32'hDEAD_BEEF);
    write_ok(A_PN_INIT_HI, 32'hCAFE_F00D);
    read_expect(A_PN_INIT_LO, 32'hDEAD_BEEF);
    read_expect(A_PN_INIT_HI, 32'hCAFE_F00D);
    write_ok(A_KEY, 32'h1234_5678);
    read_expect(A_KEY, 32'd0);

    // read-only registers ignore writes
    write_ok(A_ID, 32'd0);
    read_expect(A_ID, 32'h5BEF_0100);
    write_ok(A_ASSOC_VALID, 32'hFFFF_FFFF);
    read_expect(A_ASSOC_VALID, 32'd0);
    write_ok(A_COUNTER, 32'd5);
    read_expect(A_COUNTER, 32'd0);
    write_ok(A_TX_LINE_STATUS, 32'hFF);
    read_expect(A_TX_LINE_STATUS, 32'd0);

    // transfers that end with ERROR
    begin
      resp_t resp;
      realtime when;
      for (int size = 0; size < 8; size++) begin
        if (size != 2) begin
          ahb_transfer(1'b0, A_ID, 3'(size), 32'd0, value, resp, when);
          @(negedge clk_fabric);
          check(resp == ERROR, $sformatf("read with hsize %0d: %s", size, resp.name()));
          ahb_transfer(1'b1, A_PN_INIT_LO, 3'(size), 32'h1111_1111, value, resp, when);
          @(negedge clk_fabric);
          check(resp == ERROR, $sformatf("write with hsize %0d: %s", size, resp.name()));
        end
      end
    end
    read_expect(A_PN_INIT_LO, 32'hDEAD_BEEF);
    for (int offset = 1; offset < 4; offset++) begin
      read_error(A_PN_INIT_LO + 12'(offset));
      write_error(A_PN_INIT_LO + 12'(offset), 32'h2222_2222);
    end
    read_expect(A_PN_INIT_LO, 32'hDEAD_BEEF);
    for (logic [11:0] addr = 12'h068; addr < 12'h080; addr += 12'd4) begin
      read_error(addr);
      write_error(addr, 32'd0);
    end
    read_error(12'h0B4);
    read_error(12'h100);
    read_error(12'hFFC);
    write_error(12'hFFC, 32'd0);
    read_expect(A_COUNTER + 12'h030, 32'd0);
    write_ok(A_PN_INIT_LO, 32'd1);
    write_ok(A_PN_INIT_HI, 32'd0);
  endtask

  // counters and interrupts
  task automatic test_counters();
    int expected [13];
    logic [31:0] value;
    logic [7:0] status;

    for (int i = 0; i < 13; i++) begin
      expected[i] = 0;
    end
    for (int i = 0; i < 300; i++) begin
      logic [7:0] tx;
      logic [7:0] rx;
      tx = 8'($urandom) & 8'h1F;
      rx = 8'($urandom);
      pulse_events(tx | 8'hE0, rx);
      for (int b = 0; b < 5; b++) begin
        expected[b] += int'(tx[b]);
      end
      for (int b = 0; b < 8; b++) begin
        expected[5 + b] += int'(rx[b]);
      end
    end
    core_cycles(3);
    for (int i = 0; i < 13; i++) begin
      read_expect(A_COUNTER + 12'(4 * i), 32'(expected[i]));
    end

    // status bits follow their events
    read_value(A_IRQ_STATUS, value);
    check(value == 32'h0000_007F, $sformatf("IRQ_STATUS after events %h", value));
    check(!ahb_irq, "irq with nothing enabled");
    write_ok(A_IRQ_STATUS, 32'hFF);
    read_expect(A_IRQ_STATUS, 32'd0);
    write_ok(A_IRQ_ENABLE, 32'h0000_0010);
    read_expect(A_IRQ_ENABLE, 32'h10);

    for (int b = 0; b < 8; b++) begin
      logic [7:0] tx;
      logic [7:0] rx;
      tx = 8'd0;
      rx = 8'd0;
      tx[b] = 1'b1;
      rx[b] = 1'b1;
      pulse_events(tx, 8'd0);
      core_cycles(3);
      read_value(A_IRQ_STATUS, value);
      status = 8'd0;
      case (b)
        1: status[0] = 1'b1;
        2: status[1] = 1'b1;
        3: status[2] = 1'b1;
        4: status[3] = 1'b1;
        default: ;
      endcase
      check(value == 32'(status), $sformatf("tx event %0d sets IRQ_STATUS %h", b, value));
      write_ok(A_IRQ_STATUS, 32'hFF);
      pulse_events(8'd0, rx);
      core_cycles(3);
      read_value(A_IRQ_STATUS, value);
      status = 8'd0;
      case (b)
        1: status[4] = 1'b1;
        2: status[5] = 1'b1;
        4: status[6] = 1'b1;
        default: ;
      endcase
      check(value == 32'(status), $sformatf("rx event %0d sets IRQ_STATUS %h", b, value));
      check(ahb_irq == (b == 1), $sformatf("irq %0b after rx event %0d with enable 10", ahb_irq, b));
      write_ok(A_IRQ_STATUS, 32'hFF);
      core_cycles(2);
      check(!ahb_irq, "irq falls after the clear");
    end

    // a write of 1 in the cycle its event sets the bit leaves it set
    fork
      begin
        while (!(u_cfg.request_seen && !u_cfg.access && !u_cfg.xfer_ack)) begin
          @(negedge clk_core);
        end
        tx_events <= 8'h02;
        @(negedge clk_core);
        tx_events <= 8'h00;
      end
      write_ok(A_IRQ_STATUS, 32'h01);
    join
    read_expect(A_IRQ_STATUS, 32'h01);
    write_ok(A_IRQ_STATUS, 32'h01);
    read_expect(A_IRQ_STATUS, 32'h00);

    // a counter read in the cycle of its event returns the value before it
    read_value(A_COUNTER, value);
    fork
      begin
        while (!(u_cfg.request_seen && !u_cfg.access && !u_cfg.xfer_ack)) begin
          @(negedge clk_core);
        end
        tx_events <= 8'h01;
        @(negedge clk_core);
        tx_events <= 8'h00;
      end
      read_expect(A_COUNTER, value);
    join
    read_expect(A_COUNTER, value + 32'd1);
    write_ok(A_IRQ_ENABLE, 32'd0);
  endtask

  // line configuration and cost
  task automatic test_lines();
    for (int w = 0; w < 256; w++) begin
      int n;
      int previous;
      n = w % 8;
      previous = cost_writes[n];
      write_ok(A_LINE_CFG + 12'(4 * n), {16'd0, 8'(w), 4'd0, 1'b1, 3'(w % 5)});
      read_expect(A_LINE_CFG + 12'(4 * n), {16'd0, 8'(w), 4'd0, 1'b1, 3'(w % 5)});
      core_cycles(20);
      check(cost_writes[n] == previous + 1, $sformatf("one write pulse for line %0d", n));
      check(cfg_line_cost[16 * n +: 16] == line_cost_of(8'(w)), $sformatf("cost of weight %0d", w));
      check(cfg_line_member[n] && cfg_line_group[3 * n +: 3] == 3'(w % 5), $sformatf("line %0d member of its group", n));
    end

    // back to back writes of every line, and rewrites of one line
    for (int n = 0; n < 8; n++) begin
      write_ok(A_LINE_CFG + 12'(4 * n), {16'd0, 8'(n * 31 + 3), 4'd0, 1'(n % 2), 3'(n)});
    end
    write_ok(A_LINE_CFG + 12'h8, {16'd0, 8'd1, 4'd0, 4'b1010});
    write_ok(A_LINE_CFG + 12'h8, {16'd0, 8'd0, 4'd0, 4'b1011});
    write_ok(A_LINE_CFG + 12'h8, {16'd0, 8'd200, 4'd0, 4'b1001});
    core_cycles(200);
    for (int n = 0; n < 8; n++) begin
      if (n == 2) begin
        check(cfg_line_member[n] && cfg_line_cost[16 * n +: 16] == 16'd327, "line 2 after rewrites");
      end else begin
        check(cfg_line_member[n] == 1'(n % 2), $sformatf("line %0d membership", n));
        check(cfg_line_cost[16 * n +: 16] == line_cost_of(8'(n * 31 + 3)), $sformatf("line %0d cost", n));
      end
    end
    for (int n = 0; n < 8; n++) begin
      write_ok(A_LINE_CFG + 12'(4 * n), 32'd0);
    end
    core_cycles(200);

    // each line enabled, kept with a new weight and with its own value, moved, set to weight 0 and disabled
    for (int n = 0; n < 8; n++) begin
      write_ok(A_LINE_CFG + 12'(4 * n), {16'd0, 8'(n * 31 + 3), 4'd0, 1'b1, 3'(n)});
      core_cycles(30);
      check(cfg_line_member[n], $sformatf("line %0d enabled", n));
      write_ok(A_LINE_CFG + 12'(4 * n), {16'd0, 8'(n * 17 + 40), 4'd0, 1'b1, 3'(n)});
      core_cycles(30);
      write_ok(A_LINE_CFG + 12'(4 * n), {16'd0, 8'(n * 17 + 40), 4'd0, 1'b1, 3'(n)});
      core_cycles(30);
      check(cfg_line_member[n] && cfg_line_cost[16 * n +: 16] == line_cost_of(8'(n * 17 + 40)),
            $sformatf("line %0d kept with weight %0d", n, n * 17 + 40));
      write_ok(A_LINE_CFG + 12'(4 * n), {16'd0, 8'(n * 17 + 40), 4'd0, 1'b1, 3'((n + 3) % 8)});
      core_cycles(30);
      write_ok(A_LINE_CFG + 12'(4 * n), {16'd0, 8'd0, 4'd0, 1'b1, 3'((n + 3) % 8)});
      core_cycles(30);
      write_ok(A_LINE_CFG + 12'(4 * n), {16'd0, 8'd90, 4'd0, 1'b1, 3'((n + 3) % 8)});
      core_cycles(30);
      write_ok(A_LINE_CFG + 12'(4 * n), {16'd0, 8'd90, 4'd0, 1'b0, 3'((n + 3) % 8)});
      core_cycles(30);
      check(!cfg_line_member[n], $sformatf("line %0d disabled", n));
    end

    // every line rewritten back to back in its group, so that the last cost comes after seven divisions
    for (int n = 0; n < 8; n++) begin
      write_ok(A_LINE_CFG + 12'(4 * n), {16'd0, 8'(n + 1), 4'd0, 1'b1, 3'(n % 3)});
    end
    core_cycles(200);
    for (int n = 0; n < 8; n++) begin
      write_ok(A_LINE_CFG + 12'(4 * n), {16'd0, 8'(200 - n), 4'd0, 1'b1, 3'(n % 3)});
    end
    core_cycles(200);
    for (int n = 0; n < 8; n++) begin
      check(cfg_line_member[n] && cfg_line_cost[16 * n +: 16] == line_cost_of(8'(200 - n)),
            $sformatf("line %0d kept through queued divisions", n));
      write_ok(A_LINE_CFG + 12'(4 * n), 32'd0);
    end
    core_cycles(200);
  endtask

  // key commands
  task automatic load_key(input logic [127:0] key, input logic [31:0] salt_value, input logic [63:0] pn);
    for (int i = 0; i < 4; i++) begin
      write_ok(A_KEY + 12'(4 * i), key[127 - 32 * i -: 32]);
    end
    write_ok(A_SALT, salt_value);
    write_ok(A_PN_INIT_LO, pn[31:0]);
    write_ok(A_PN_INIT_HI, pn[63:32]);
  endtask

  task automatic test_keys();
    logic [127:0] key;
    logic [63:0] pn;
    logic exhausted;
    logic ok;
    logic [31:0] value;
    int installs;
    logic [4:0] tx_a;
    logic [4:0] rx_a;

    tx_a = {3'd3, 1'b0, 1'b1};
    rx_a = {3'd3, 1'b1, 1'b0};

    // TX install while an open frame uses the association
    key = 128'h000102030405060708090A0B0C0D0E0F;
    load_key(key, 32'hCAFEBABE, 64'h0000_0001_0000_0005);
    tx_assoc_busy[tx_a] <= 1'b1;
    installs = install_count;
    write_ok(A_KEY_CMD, {22'd0, 2'd1, 3'd0, tx_a});
    read_expect(A_KEY_CMD, {1'b1, 21'd0, 2'd1, 3'd0, tx_a});

    // the next key may be prepared while this one is installed
    load_key(~key, 32'h1111_2222, 64'd77);
    write_error(A_KEY_CMD, {22'd0, 2'd1, 3'd0, rx_a});
    core_cycles(100);
    check(install_count == installs, "install waits for the association");
    tx_assoc_busy[tx_a] <= 1'b0;
    wait_key_idle();
    check(install_count == installs + 1, "one install");
    check(installed_assoc == tx_a && installed_key == key && installed_salt == 32'hCAFEBABE, "installed key, salt and association");
    read_expect(A_ASSOC_VALID, 32'(1) << tx_a);
    check(cfg_assoc_valid == (32'(1) << tx_a), "cfg_assoc_valid");
    read_expect(A_KEY_CMD, {1'b0, 21'd0, 2'd1, 3'd0, tx_a});
    read_value(A_IRQ_STATUS, value);
    check(value[7], "key_done set");
    write_ok(A_IRQ_STATUS, 32'h80);
    tx_pn_request(tx_a, pn, exhausted);
    check(pn == 64'h0000_0001_0000_0005 && !exhausted, $sformatf("first PN %h", pn));
    tx_pn_request(tx_a, pn, exhausted);
    check(pn == 64'h0000_0001_0000_0006 && !exhausted, $sformatf("second PN %h", pn));

    // RX install writes a highest PN of 0, whatever PN_INIT holds
    load_key(key ^ 128'h1, 32'h5A5A_5A5A, 64'd0);
    rx_assoc_busy[rx_a] <= 1'b1;
    write_ok(A_KEY_CMD, {22'd0, 2'd1, 3'd0, rx_a});
    core_cycles(50);
    rx_assoc_busy[rx_a] <= 1'b0;
    wait_key_idle();
    check(installed_assoc == rx_a && installed_key == (key ^ 128'h1), "RX install");
    read_expect(A_ASSOC_VALID, (32'(1) << tx_a) | (32'(1) << rx_a));
    replay_request(rx_a, 64'd1, ok);
    check(ok, "PN 1 accepted after an RX install");
    replay_request(rx_a, 64'd1, ok);
    check(!ok, "PN 1 replayed");

    // command errors
    write_error(A_KEY_CMD, {22'd0, 2'd0, 3'd0, tx_a});
    write_error(A_KEY_CMD, {22'd0, 2'd3, 3'd0, tx_a});
    write_ok(A_PN_INIT_LO, 32'd0);
    write_ok(A_PN_INIT_HI, 32'd0);
    write_error(A_KEY_CMD, {22'd0, 2'd1, 3'd0, tx_a});
    read_expect(A_KEY_CMD, {1'b0, 21'd0, 2'd1, 3'd0, rx_a});
    read_expect(A_ASSOC_VALID, (32'(1) << tx_a) | (32'(1) << rx_a));

    // retire waits for the association, then reports done
    write_ok(A_IRQ_STATUS, 32'h80);
    installs = install_count;
    rx_assoc_busy[rx_a] <= 1'b1;
    write_ok(A_KEY_CMD, {22'd0, 2'd2, 3'd0, rx_a});
    read_expect(A_ASSOC_VALID, 32'(1) << tx_a);
    read_expect(A_KEY_CMD, {1'b1, 21'd0, 2'd2, 3'd0, rx_a});
    core_cycles(40);
    read_value(A_IRQ_STATUS, value);
    check(!value[7], "retire not done while busy");
    rx_assoc_busy[rx_a] <= 1'b0;
    wait_key_idle();
    read_value(A_IRQ_STATUS, value);
    check(value[7], "retire done");
    check(install_count == installs, "retire installs nothing");
    write_ok(A_IRQ_STATUS, 32'h80);

    // exhaustion: 2^64 - 1 is sent once, then the association is refused
    load_key(key, 32'd1, 64'hFFFF_FFFF_FFFF_FFFF);
    write_ok(A_KEY_CMD, {22'd0, 2'd1, 3'd0, tx_a});
    wait_key_idle();
    read_expect(A_ASSOC_EXHAUSTED, 32'd0);
    tx_pn_request(tx_a, pn, exhausted);
    check(pn == 64'hFFFF_FFFF_FFFF_FFFF && !exhausted, "PN 2^64 - 1 is sent");
    read_expect(A_ASSOC_EXHAUSTED, 32'(1) << tx_a);
    tx_pn_request(tx_a, pn, exhausted);
    check(exhausted, "exhausted association refused");
    load_key(key, 32'd1, 64'd9);
    write_ok(A_KEY_CMD, {22'd0, 2'd1, 3'd0, tx_a});
    wait_key_idle();
    read_expect(A_ASSOC_EXHAUSTED, 32'd0);
    tx_pn_request(tx_a, pn, exhausted);
    check(pn == 64'd9 && !exhausted, "install clears exhausted");

    // a frame set up just before the valid bit clears raises busy a few
    // cycles later; the install must still wait for it
    for (int delay = 0; delay < 8; delay++) begin
      installs = install_count;
      fork
        begin
          while (cfg_assoc_valid[tx_a]) begin
            @(negedge clk_core);
          end
          repeat (delay) @(negedge clk_core);
          tx_assoc_busy[tx_a] <= 1'b1;
          repeat (20) @(negedge clk_core);
          check(install_count == installs, $sformatf("install waited for busy raised %0d cycles late", delay));
          tx_assoc_busy[tx_a] <= 1'b0;
        end
        write_ok(A_KEY_CMD, {22'd0, 2'd1, 3'd0, tx_a});
      join
      wait_key_idle();
      check(install_count == installs + 1, "install after late busy");
    end
    write_ok(A_IRQ_STATUS, 32'hFF);
  endtask

  // one transfer with a reset pulse somewhere in it, then accesses from the
  // first cycle after the reset; checks what the core performed
  int sweep_runs = 0;
  int next_tag = 1;

  task automatic reset_run(input int domain, input real offset, input real length, input bit write_first);
    resp_t resp;
    resp_t resp2;
    logic [31:0] rdata;
    logic [31:0] tag;
    logic [31:0] tag2;
    logic [31:0] rdata_first;
    logic [31:0] tag_before;
    realtime first_time;
    realtime second_time;
    realtime reset_fall;
    int first_log;
    int tries;
    int performed;
    bit core_hit;

    // known state
    tag_before = {8'hA5, 24'(next_tag)};
    next_tag++;
    write_ok(A_PN_INIT_LO, tag_before);
    fabric_cycles(2);
    first_log = access_log.size();
    tag = {8'hA5, 24'(next_tag)};
    next_tag++;
    reset_fall = -1.0;

    fork
      begin
        ahb_transfer(write_first, A_PN_INIT_LO, 3'd2, tag, rdata_first, resp, first_time);
      end
      begin
        #(offset);
        reset_fall = $realtime;
        if (domain != 1) begin
          rst_core_n <= 1'b0;
        end
        if (domain != 0) begin
          rst_fabric_n <= 1'b0;
        end
        #(length);
        rst_core_n <= 1'b1;
        rst_fabric_n <= 1'b1;
      end
    join
    core_hit = (domain != 1) && (reset_fall >= 0.0);

    // wait for the pulse to end if the transfer finished first
    while (!rst_core_n || !rst_fabric_n) begin
      @(negedge clk_fabric);
    end
    if (domain == 1) begin
      while (!rst_fabric_sync_n) begin
        @(negedge clk_fabric);
      end
    end else begin
      @(negedge clk_fabric);
    end

    // first transfer right after the reset, retried until OKAY
    tries = 0;
    do begin
      tag2 = {8'hA5, 24'(next_tag)};
      next_tag++;
      ahb_transfer(1'b1, A_PN_INIT_LO, 3'd2, tag2, rdata, resp2, second_time);
      @(negedge clk_fabric);
      tries++;
    end while (resp2 != OKAY && tries < 10);
    check(resp2 == OKAY, $sformatf("run %0d: no OKAY after the reset", sweep_runs));
    if (domain == 1) begin
      check(tries == 1, $sformatf("run %0d: first transfer after a fabric reset alone ended with ERROR", sweep_runs));
    end
    fabric_cycles(4);

    // what the core did: the first transfer at most once, never after the
    // core reset unless it ended OKAY, and no retry that ended with ERROR
    performed = 0;
    for (int i = first_log; i < access_log.size(); i++) begin
      if (access_log[i].write) begin
        check(access_log[i].wdata[31:24] == 8'hA5 && access_log[i].addr == A_PN_INIT_LO[11:2],
              $sformatf("run %0d: write of unknown data %h", sweep_runs, access_log[i].wdata));
        check(access_log[i].wdata != tag2 || resp2 == OKAY, "retry performed");
        check(access_log[i].wdata == tag || access_log[i].wdata == tag2,
              $sformatf("run %0d: retry that ended with ERROR was performed", sweep_runs));
      end
      if (access_log[i].write == write_first && (!write_first || access_log[i].wdata == tag)) begin
        performed++;
        if (!write_first && resp == OKAY) begin
          check(rdata_first == access_log[i].rdata && (rdata_first == tag_before || rdata_first == 32'd1),
                $sformatf("run %0d: read returned %h", sweep_runs, rdata_first));
        end
        if (core_hit && resp != OKAY) begin
          check(access_log[i].when < reset_fall, $sformatf("run %0d: transfer ended with ERROR but performed after the core reset", sweep_runs));
        end
      end
    end
    check(performed <= 1, $sformatf("run %0d: transfer performed %0d times", sweep_runs, performed));
    if (resp == OKAY) begin
      check(performed == 1, $sformatf("run %0d: OKAY transfer not performed", sweep_runs));
    end

    // the register holds the last write the core kept
    read_expect(A_PN_INIT_LO, tag2);
    sweep_runs++;
  endtask

  task automatic test_reset_sweep(input real length, input real step, input int only);
    real offset;
    for (int domain = 0; domain < 3; domain++) begin
      if (only >= 0 && domain != only) begin
        continue;
      end
      offset = 0.0;
      while (offset < 16.0 * FABRIC_PERIOD) begin
        reset_run(domain, offset, length, 1'b1);
        reset_run(domain, offset + step / 2.0, length, 1'b0);
        offset += step;
      end
    end
  endtask

  initial begin
    real reset_length;
    real sweep_step;
    int sweep_only;
    int sweep_domain;

    reset_length = 8.0;
    sweep_step = 1.7;
    sweep_only = 0;
    sweep_domain = -1;
    void'($value$plusargs("reset_cycles=%f", reset_length));
    void'($value$plusargs("sweep_step=%f", sweep_step));
    void'($value$plusargs("sweep_only=%d", sweep_only));
    void'($value$plusargs("sweep_domain=%d", sweep_domain));
    for (int n = 0; n < 8; n++) begin
      cost_writes[n] = 0;
    end

    #3;
    reset_both(8.0 * FABRIC_PERIOD);

    // access in the first cycle after both resets; ERROR is allowed while
    // the core reset is still being released
    begin
      resp_t resp;
      logic [31:0] value;
      int tries;
      tries = 0;
      do begin
        ahb_read(A_ID, value, resp);
        tries++;
      end while (resp != OKAY && tries < 10);
      check(resp == OKAY && value == 32'h5BEF_0100 && tries <= 3, $sformatf("first read after reset: %0d tries", tries));
    end

    if (sweep_only == 0) begin
      test_registers();
      test_counters();
      test_lines();
      test_keys();
      check(ahb_errors_single == 0, $sformatf("%0d ERROR responses not of two cycles", ahb_errors_single));
    end

    test_reset_sweep(reset_length * FABRIC_PERIOD, sweep_step, sweep_domain);
    check(ahb_errors_single == 0, $sformatf("%0d ERROR responses not of two cycles", ahb_errors_single));
    $display("ctrl_tb: %0d reset runs of %.1f fabric cycles", sweep_runs, reset_length);
    $display("ctrl_tb: data phase of an OKAY transfer %0d to %0d fabric cycles", data_cycles_min, data_cycles_max);
    $display("ctrl_tb: LINE_CFG write to cost written at most %0d core cycles", cost_latency_max);
    $display("ctrl_tb: %0d LINE_CFG writes kept their line, %0d took it out, out for at most %0d core cycles",
             kept_writes, out_writes, out_cycles_max);
    check(kept_writes >= 24 && out_writes >= 40, "LINE_CFG writes of both kinds");

    $display("ctrl_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "ctrl_tb failed");
    end
    $finish;
  end

endmodule
