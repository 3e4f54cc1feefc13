module tiny (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push,
  input  logic        pop,
  input  logic [2:0]  val,
  input  logic [2:0]  sel,
  input  logic        set_abort,
  input  logic        clr_abort,
  input  logic [2:0]  cfg_addr,
  input  logic        cfg_we,
  input  logic        cfg_bit,
  input  logic [7:0]  take,
  input  logic [15:0] key,
  output logic [2:0]  head,
  output logic [2:0]  picked,
  output logic [7:0]  abort_out,
  output logic [7:0]  member,
  output logic [3:0]  number_out,
  output logic [7:0]  doubled,
  output logic [7:0]  held,
  output logic        busy,
  output logic [5:0]  slot_out,
  output logic        sel_hit
);
  // The same form as rtl/aes_round.sv's xtime: Yosys's read_verilog stops at it
  // (syntax error, unexpected '{'), so the check reads the RTL with read_slang
  // only, as on the design.
  function automatic logic [7:0] xtime(input logic [7:0] value);
    return {value[6:0], 1'b0} ^ ({8{value[7]}} & 8'h1b);
  endfunction
  assign doubled = xtime(abort_out);

  // unpacked array of vectors, reset whole, shifted, written at a run-time index (like tx_ingress age)
  logic open_key;
  assign open_key = key == 16'hA5C3;

  logic [2:0] age [8];
  logic [3:0] age_count;
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      age_count <= 4'd0;
      for (int e = 0; e < 8; e++) age[e] <= 3'd0;
    end else begin
      if (pop) begin
        for (int e = 0; e < 7; e++) age[e] <= age[e + 1];
      end
      if (push & open_key) age[3'(age_count - 4'(pop))] <= val;
      age_count <= age_count + 4'(push & open_key) - 4'(pop);
    end
  end
  assign head = age[0];
  assign picked = age[sel];

  // plain vector written per bit at a run-time index (like tx_ingress end_abort)
  logic [7:0] end_abort;
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) end_abort <= 8'd0;
    else begin
      if (set_abort & open_key) end_abort[age[0]] <= 1'b1;
      if (clr_abort) end_abort[sel] <= 1'b0;
    end
  end
  assign abort_out = end_abort;

  // unpacked array of bits written in a generate loop (like cfg_regs line_enable)
  logic line_enable [8];
  for (genvar n = 0; n < 8; n++) begin : g_line
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) line_enable[n] <= 1'b0;
      else if (cfg_we && open_key && cfg_addr == 3'(n)) line_enable[n] <= cfg_bit;
    end
  end

  // plain vector downstream of it (like rx_path line_member)
  logic [7:0] line_member;
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) line_member <= 8'd0;
    else for (int n = 0; n < 8; n++) line_member[n] <= line_enable[n] & ~end_abort[n];
  end
  assign member = line_member;

  // registers in a generate loop (like tx_splitter g_group[..].number)
  logic [3:0] numbers [8];
  for (genvar g = 0; g < 8; g++) begin : g_group
    logic [3:0] number;
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) number <= 4'd0;
      else if (take[g] & line_member[g]) number <= number + 4'd1;
    end
    assign numbers[g] = number;
  end
  assign number_out = numbers[sel];

  // a data register without reset, as most of the design's datapath
  logic [7:0] hold_q;
  always_ff @(posedge clk) begin
    if (push) hold_q <= {val, sel, 2'b01} ^ {hold_q[6:0], hold_q[7]};
  end
  assign held = hold_q;

  // a small state machine, as tx_splitter's deal_state
  localparam logic [2:0] ST_IDLE = 3'd0;
  localparam logic [2:0] ST_MUL  = 3'd1;
  localparam logic [2:0] ST_ADD  = 3'd2;
  localparam logic [2:0] ST_LAND = 3'd6;
  logic [2:0] state;
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) state <= ST_IDLE;
    else case (state)
      ST_IDLE: if (push) state <= pop ? ST_MUL : ST_ADD;
      ST_MUL:  state <= ST_ADD;
      ST_ADD:  state <= set_abort ? ST_LAND : ST_IDLE;
      ST_LAND: if (clr_abort) state <= ST_IDLE;
      default: state <= ST_IDLE;
    endcase
  end
  assign busy = (state == ST_MUL) | (state == ST_LAND);

  // an array without reset written at a run-time index: a memory to Yosys
  logic [5:0] slot_data [4];
  always_ff @(posedge clk) begin
    if (push) slot_data[sel[1:0]] <= {val, hold_q[2:0]};
  end
  assign slot_out = slot_data[cfg_addr[1:0]];

  // a pipeline of words at constant indexes, without reset, as mbist_bus's read_sel
  logic [3:0] read_sel [3];
  always_ff @(posedge clk) begin
    read_sel[0] <= {sel, push};
    read_sel[1] <= read_sel[0];
    read_sel[2] <= read_sel[1];
  end
  assign sel_hit = read_sel[2] == 4'd5;
endmodule
