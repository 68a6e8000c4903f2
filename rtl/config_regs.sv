// Configuration and status registers behind the ring node.
module config_regs #(
  parameter int TABLES = 2
) (
  input  logic                   clk,
  input  logic                   reset,

  // REGISTER ACCESS
  input  logic                   reg_req,
  input  logic                   reg_write,
  input  logic [15:0]            reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_done,
  output logic [31:0]            reg_rdata,
  output logic                   reg_error,

  // DESCRIPTOR ACCESS
  output logic                   desc_req,
  input  logic                   desc_done,
  input  logic [31:0]            desc_rdata,

  // STATUS
  input  logic                   link_aligned,
  input  logic                   stat_link_up,
  input  logic [7:0]             stat_credits,
  input  logic [8:0]             stat_inflight,
  input  logic [111:0]           lane_high_water,
  input  logic [15:0]            lane_overflow,

  // EVENTS
  input  logic                   ev_link_down,
  input  logic                   ev_tag_error,
  input  logic                   ev_stale_drop,
  input  logic                   ev_lookup,
  input  logic                   ev_result,
  input  logic                   ev_bucket,
  input  logic                   ev_timeout,
  input  logic                   align_event,
  input  logic                   link_error_event,

  // CONFIGURATION
  output logic                   cfg_enable,
  output logic [7:0]             cfg_credit_limit,
  output logic [15:0]            cfg_timeout,
  output logic [191:0]           cfg_profile,
  output logic [TABLES*32-1:0]   cfg_table_base,
  output logic [TABLES*5-1:0]    cfg_table_size,
  output logic [15:0]            lane_status_clear
);

  localparam logic [31:0] ID_VALUE = 32'h0A7C_0100 | 32'(TABLES);

  // COUNTER INDICES
  localparam int LINK_DOWNS  = 0;
  localparam int ALIGNS      = 1;
  localparam int LINK_ERRORS = 2;
  localparam int TAG_ERRORS  = 3;
  localparam int STALE_DROPS = 4;
  localparam int LOOKUPS     = 5;
  localparam int RESULTS     = 6;
  localparam int BUCKETS     = 7;
  localparam int TIMEOUTS    = 8;

  logic        enable_q;
  logic [7:0]  credit_limit_q;
  logic [15:0] response_timeout_q;
  logic [2:0]  profile_q [64];
  logic [31:0] table_base_q [TABLES];
  logic [4:0]  table_size_q [TABLES];
  logic [31:0] counter_q [9];
  logic [8:0]  events;
  logic [15:0] lane_status_clear_q;
  logic        done_q;
  logic [31:0] rdata_q;
  logic        error_q;

  // ADDRESS DECODE
  logic       low_page;
  logic       is_id;
  logic       is_control;
  logic       is_status;
  logic       is_credit;
  logic       is_timeout;
  logic       is_lane;
  logic       is_counter;
  logic       is_timeouts;
  logic       is_base;
  logic       is_size;
  logic       is_profile;
  logic       is_desc;
  logic [1:0] table_index;

  assign low_page    = (reg_addr[15:7] == 9'd0);
  assign table_index = reg_addr[1:0];
  assign is_id       = low_page & (reg_addr[6:0] == 7'h00);
  assign is_control  = low_page & (reg_addr[6:0] == 7'h01);
  assign is_status   = low_page & (reg_addr[6:0] == 7'h02);
  assign is_credit   = low_page & (reg_addr[6:0] == 7'h03);
  assign is_timeout  = low_page & (reg_addr[6:0] == 7'h04);
  assign is_lane     = low_page & (reg_addr[6:4] == 3'h1);
  assign is_counter  = low_page & (reg_addr[6:3] == 4'h4);
  assign is_timeouts = low_page & (reg_addr[6:0] == 7'h28);
  assign is_base     = low_page & (reg_addr[6:2] == 5'h0C) & (32'(table_index) < TABLES);
  assign is_size     = low_page & (reg_addr[6:2] == 5'h0D) & (32'(table_index) < TABLES);
  assign is_profile  = low_page & reg_addr[6];
  assign is_desc     = (reg_addr[15:11] == 5'b00010);

  logic known;
  logic read_only;
  logic refused;

  assign known     = is_id | is_control | is_status | is_credit | is_timeout | is_lane | is_counter
                   | is_timeouts | is_base | is_size | is_profile;
  assign read_only = is_id | is_status | is_counter | is_timeouts;
  assign refused   = ~is_desc & (~known | (reg_write & read_only));
  assign desc_req  = reg_req & is_desc;

  // REGISTERED DECODE
  // The decode is registered at the request, and the access is done in the next cycle while reg_addr and
  // reg_wdata are still held. This keeps the full address compare off the wide select and write enables.
  logic       access_q;
  logic       hit_id_q;
  logic       hit_control_q;
  logic       hit_status_q;
  logic       hit_credit_q;
  logic       hit_timeout_q;
  logic       hit_lane_q;
  logic       hit_counter_q;
  logic       hit_timeouts_q;
  logic       hit_base_q;
  logic       hit_size_q;
  logic       hit_profile_q;
  logic       refused_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      access_q <= 1'b0;
    end
    else begin
      access_q <= reg_req & ~is_desc;
    end
  end

  always_ff @(posedge clk) begin
    if (reg_req) begin
      hit_id_q       <= is_id;
      hit_control_q  <= is_control;
      hit_status_q   <= is_status;
      hit_credit_q   <= is_credit;
      hit_timeout_q  <= is_timeout;
      hit_lane_q     <= is_lane;
      hit_counter_q  <= is_counter;
      hit_timeouts_q <= is_timeouts;
      hit_base_q     <= is_base;
      hit_size_q     <= is_size;
      hit_profile_q  <= is_profile;
      refused_q      <= refused;
    end
  end

  logic write_ok;

  assign write_ok = access_q & reg_write & ~refused_q;

  // READ SELECT
  // The groups exclude each other, so their values are ORed rather than chained.
  logic [31:0] read_value;
  logic [3:0]  lane;
  logic [31:0] status_value;
  logic [31:0] lane_value;
  logic [31:0] base_value;
  logic [31:0] size_value;

  assign lane         = reg_addr[3:0];
  assign status_value = {7'd0, stat_inflight, stat_credits, 6'd0, stat_link_up, link_aligned};
  assign lane_value   = {23'd0, lane_overflow[lane], 1'b0, lane_high_water[7*lane +: 7]};

  always_comb begin
    base_value = '0;
    size_value = '0;
    for (int t = 0; t < TABLES; t++) begin
      if (32'(table_index) == t) begin
        base_value = table_base_q[t];
        size_value = {27'd0, table_size_q[t]};
      end
    end
  end

  assign read_value = ({32{hit_id_q}}       & ID_VALUE)
                    | ({32{hit_control_q}}  & {31'd0, enable_q})
                    | ({32{hit_status_q}}   & status_value)
                    | ({32{hit_credit_q}}   & {24'd0, credit_limit_q})
                    | ({32{hit_timeout_q}}  & {16'd0, response_timeout_q})
                    | ({32{hit_lane_q}}     & lane_value)
                    | ({32{hit_counter_q}}  & counter_q[reg_addr[2:0]])
                    | ({32{hit_timeouts_q}} & counter_q[TIMEOUTS])
                    | ({32{hit_base_q}}     & base_value)
                    | ({32{hit_size_q}}     & size_value)
                    | ({32{hit_profile_q}}  & {29'd0, profile_q[reg_addr[5:0]]});

  // Words 5 + t of absent tables are stored but read as zero.
  logic [31:0] desc_value;
  logic        desc_absent;

  assign desc_absent = (32'(reg_addr[2:0]) >= 5 + TABLES);
  assign desc_value  = desc_absent ? 32'd0 : desc_rdata;

  // RESPONSE
  // The response registers hold from reg_done until the next reg_req, and the ring side reads them there.
  always_ff @(posedge clk) begin
    if (reset) begin
      done_q <= 1'b0;
    end
    else begin
      done_q <= access_q | desc_done;
    end
  end

  always_ff @(posedge clk) begin
    if (desc_done) begin
      rdata_q <= desc_value;
      error_q <= 1'b0;
    end
    else if (access_q) begin
      rdata_q <= read_value;
      error_q <= refused_q;
    end
  end

  assign reg_done  = done_q;
  assign reg_rdata = rdata_q;
  assign reg_error = error_q;

  // CONTROL AND LIMITS
  logic [7:0] credit_clamped;

  always_comb begin
    credit_clamped = reg_wdata[7:0];
    if (reg_wdata[7:0] < 8'(TABLES)) begin
      credit_clamped = 8'(TABLES);
    end
    else if (reg_wdata[7:0] > 8'd128) begin
      credit_clamped = 8'd128;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      enable_q           <= 1'b0;
      credit_limit_q     <= 8'd64;
      response_timeout_q <= 16'd2048;
    end
    else begin
      if (write_ok & hit_control_q) begin
        enable_q <= reg_wdata[0];
      end
      if (write_ok & hit_credit_q) begin
        credit_limit_q <= credit_clamped;
      end
      if (write_ok & hit_timeout_q) begin
        response_timeout_q <= reg_wdata[15:0];
      end
    end
  end

  // TABLE GEOMETRY AND PROFILES
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int t = 0; t < TABLES; t++) begin
        table_base_q[t] <= '0;
        table_size_q[t] <= '0;
      end
      for (int f = 0; f < 64; f++) begin
        profile_q[f] <= '0;
      end
    end
    else begin
      for (int t = 0; t < TABLES; t++) begin
        if (write_ok & hit_base_q & (32'(table_index) == t)) begin
          table_base_q[t] <= reg_wdata;
        end
        if (write_ok & hit_size_q & (32'(table_index) == t)) begin
          table_size_q[t] <= reg_wdata[4:0];
        end
      end
      for (int f = 0; f < 64; f++) begin
        if (write_ok & hit_profile_q & (reg_addr[5:0] == 6'(f))) begin
          profile_q[f] <= reg_wdata[2:0];
        end
      end
    end
  end

  // LANE STATUS CLEAR
  always_ff @(posedge clk) begin
    if (reset) begin
      lane_status_clear_q <= '0;
    end
    else begin
      for (int n = 0; n < 16; n++) begin
        lane_status_clear_q[n] <= write_ok & hit_lane_q & (lane == 4'(n));
      end
    end
  end

  // EVENT COUNTERS
  // A CLEAR in the same cycle as an event wins, so the counter reads 0 after it.
  logic clear_counters;

  assign clear_counters = write_ok & hit_control_q & reg_wdata[1];

  assign events[LINK_DOWNS]  = ev_link_down;
  assign events[ALIGNS]      = align_event;
  assign events[LINK_ERRORS] = link_error_event;
  assign events[TAG_ERRORS]  = ev_tag_error;
  assign events[STALE_DROPS] = ev_stale_drop;
  assign events[LOOKUPS]     = ev_lookup;
  assign events[RESULTS]     = ev_result;
  assign events[BUCKETS]     = ev_bucket;
  assign events[TIMEOUTS]    = ev_timeout;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 9; c++) begin
      if (reset | clear_counters) begin
        counter_q[c] <= '0;
      end
      else if (events[c] & ~(&counter_q[c])) begin
        counter_q[c] <= counter_q[c] + 32'd1;
      end
    end
  end

  // OUTPUTS
  assign cfg_enable        = enable_q;
  assign cfg_credit_limit  = credit_limit_q;
  assign cfg_timeout       = response_timeout_q;
  assign lane_status_clear = lane_status_clear_q;

  always_comb begin
    for (int f = 0; f < 64; f++) begin
      cfg_profile[3*f +: 3] = profile_q[f];
    end
    for (int t = 0; t < TABLES; t++) begin
      cfg_table_base[32*t +: 32] = table_base_q[t];
      cfg_table_size[5*t +: 5]   = table_size_q[t];
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (reset !== 1'b0)
    write_ok & hit_credit_q |=> cfg_credit_limit >= 8'(TABLES) && cfg_credit_limit <= 8'd128);
  assert property (@(posedge clk) disable iff (reset !== 1'b0) desc_done |-> !reg_req && !access_q);

endmodule
