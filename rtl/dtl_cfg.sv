module dtl_cfg
  import dtl_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  sweep_active,
  input  logic                  cfg_valid,
  input  logic [CFG_ADDR_W-1:0] cfg_addr,
  input  logic [CFG_DATA_W-1:0] cfg_data,
  output logic                  cfg_ack,
  output logic                  work,
  output logic [LANES-1:0]      cal_write_request,
  output logic [9:0]            cal_write_word,
  output logic [63:0]           cal_write_data,
  input  logic [LANES-1:0]      cal_write_grant,
  input  logic                  commit_point,
  input  logic [LANES*4-1:0]    lookup_trim,
  output logic [LANES*64-1:0]   lookup_entry,
  output logic [15:0]           temp_scale
);

  localparam int TRIM_ENTRIES = 16;

  logic                  accept;
  logic                  done;
  logic                  load;
  logic                  commit_wait;
  logic                  request_valid;
  logic [1:0]            request_kind;
  logic [9:0]            request_index;
  logic [CFG_DATA_W-1:0] request_data;

  logic [63:0] trim_shadow [TRIM_ENTRIES];
  logic [63:0] trim_active [TRIM_ENTRIES];
  logic [15:0] temp_shadow;
  logic [15:0] temp_active;

  // request register, held until the write is done
  assign accept = cfg_valid && !request_valid && !cfg_ack && !sweep_active;
  assign commit_wait = request_valid && (request_kind == CFG_COMMIT);
  assign load = commit_wait && commit_point;

  always_comb begin
    case (request_kind)
      CFG_CAL: done = request_valid && (cal_write_grant != '0);
      CFG_TRIM: done = request_valid;
      CFG_TEMP: done = request_valid;
      default: done = load;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= done;
      if (accept) begin
        request_valid <= 1'b1;
      end else if (done) begin
        request_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      request_kind <= cfg_addr[11:10];
      request_index <= cfg_addr[9:0];
      request_data <= cfg_data;
    end
  end

  // a waiting commit lets the gate close, because only resumed readout can load it
  assign work = (cfg_valid && !commit_wait) || (request_valid && !commit_wait) || cfg_ack;

  // calibration word w belongs to lane w[0], beat w[9:1], and with one lane to lane 0
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      cal_write_request[lane] = request_valid && (request_kind == CFG_CAL) && (LANES == 1 || request_index[0] == 1'(lane));
    end
  end

  assign cal_write_word = request_index;

  always_comb begin
    for (int field = 0; field < 4; field++) begin
      cal_write_data[16*field +: 15] = request_data[16*field +: 15];
      cal_write_data[16*field + 15] = ^request_data[16*field +: 15];
    end
  end

  // shadow and active copies, cleared by the sweep
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < TRIM_ENTRIES; entry++) begin
      if (sweep_active) begin
        trim_shadow[entry] <= '0;
      end else if (request_valid && (request_kind == CFG_TRIM) && (request_index[3:0] == 4'(entry))) begin
        trim_shadow[entry] <= request_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_active) begin
      temp_shadow <= '0;
    end else if (request_valid && (request_kind == CFG_TEMP)) begin
      temp_shadow <= request_data[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_active) begin
      for (int entry = 0; entry < TRIM_ENTRIES; entry++) begin
        trim_active[entry] <= '0;
      end
      temp_active <= '0;
    end else if (load) begin
      for (int entry = 0; entry < TRIM_ENTRIES; entry++) begin
        trim_active[entry] <= trim_shadow[entry];
      end
      temp_active <= temp_shadow;
    end
  end

  // lookup, one port a lane
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lookup_entry[64*lane +: 64] = trim_active[lookup_trim[4*lane +: 4]];
    end
  end

  assign temp_scale = temp_active;

endmodule
