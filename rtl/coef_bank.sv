// =============================================================================
// coef_bank.sv   Active coefficient set and boundary swap
// =============================================================================
module coef_bank
  import tical_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  input  logic                                 set_req,
  input  logic [SUBSTREAMS*COEF_W-1:0]         shadow_set,
  output logic                                 set_ack,

  input  logic                                 boundary,
  input  logic                                 swap_en,
  input  logic                                 est_in_reset,

  input  logic                                 coef_wr,
  input  logic [3:0]                           coef_wr_sub,
  input  logic [1:0]                           coef_wr_field,
  input  logic [DELAY_W-1:0]                   coef_wr_data,

  input  logic [3:0]                           coef_rd_sub,
  input  logic [1:0]                           coef_rd_field,
  output logic [DELAY_W-1:0]                   coef_rd_data,
  output logic                                 coef_taken,

  output logic                                 swap_pending,
  output logic [15:0]                          swap_count,

  output logic [LANES-1:0][3:0][GAIN_W-1:0]    lane_gain,
  output logic [LANES-1:0][3:0][OFFSET_W-1:0]  lane_offset,
  output logic [LANES-1:0][3:0][DELAY_W-1:0]   lane_delay
);

  localparam logic [1:0] FIELD_GAIN   = 2'd0;
  localparam logic [1:0] FIELD_OFFSET = 2'd1;
  localparam logic [1:0] FIELD_DELAY  = 2'd2;

  logic                                  req_sync;
  logic                                  armed_q;
  logic                                  ack_q;
  logic                                  copy;
  logic [15:0]                           count_q;

  logic [SUBSTREAMS-1:0][GAIN_W-1:0]     gain_q;
  logic [SUBSTREAMS-1:0][OFFSET_W-1:0]   offset_q;
  logic [SUBSTREAMS-1:0][DELAY_W-1:0]    delay_q;
  logic [SUBSTREAMS-1:0][COEF_W-1:0]     shadow;

  logic [SUBSTREAMS-1:0][2:0]            write_hit;
  logic [SUBSTREAMS-1:0][2:0]            take_write;
  logic [SUBSTREAMS-1:0][2:0]            take_shadow;
  logic [SUBSTREAMS-1:0][2:0]            keep;

  logic [DELAY_W-1:0]                    read_value;
  logic [DELAY_W-1:0]                    read_q;

  logic                                  bank_rst_n;
  logic                                  taken_q;

  // Bank reset
  // The domain reset asserts asynchronously, so the bank acts on a copy
  // synchronised to its own clock. The write gate and coef_taken, which
  // clk_cfg reads, then follow one resolved level.
  sync_2ff #(
    .WIDTH (1)
  ) u_sync_rst (
    .clk (clk),
    .d   (rst_n),
    .q   (bank_rst_n)
  );

  // Request crossing from clk_est
  sync_2ff #(
    .WIDTH (1)
  ) u_sync_req (
    .clk (clk),
    .d   (set_req),
    .q   (req_sync)
  );

  // Swap handshake
  // A request counts only once it has been seen low after the last reset of
  // either domain, so a request left over from before a reset is never copied.
  assign copy = req_sync && armed_q && !ack_q && boundary && swap_en && !est_in_reset;

  always_ff @(posedge clk) begin
    if (!bank_rst_n || est_in_reset) begin
      armed_q <= 1'b0;
    end else if (!req_sync) begin
      armed_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!bank_rst_n || est_in_reset || !req_sync) begin
      ack_q <= 1'b0;
    end else if (copy) begin
      ack_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!bank_rst_n) begin
      count_q <= '0;
    end else if (copy) begin
      count_q <= count_q + 16'd1;
    end
  end

  assign set_ack      = ack_q;
  assign swap_pending = req_sync && armed_q && !ack_q;
  assign swap_count   = count_q;

  // Active set
  // A manual write in the cycle of a swap wins for its own field.
  assign shadow = shadow_set;

  // Every field register takes exactly one of write data, shadow, its own
  // value or its reset value, so each bit maps to a single AND-OR gate.
  for (genvar s = 0; s < SUBSTREAMS; s++) begin : g_h
    for (genvar f = 0; f < 3; f++) begin : g_f
      assign write_hit[s][f]   = coef_wr && coef_wr_sub == 4'(s) && coef_wr_field == 2'(f);
      assign take_write[s][f]  = bank_rst_n && write_hit[s][f];
      assign take_shadow[s][f] = bank_rst_n && copy && !write_hit[s][f];
      assign keep[s][f]        = bank_rst_n && !copy && !write_hit[s][f];
    end
  end

  for (genvar s = 0; s < SUBSTREAMS; s++) begin : g_s
    always_ff @(posedge clk) begin
      gain_q[s]   <= ({GAIN_W{take_write[s][FIELD_GAIN]}}     & coef_wr_data[GAIN_W-1:0])
                   | ({GAIN_W{take_shadow[s][FIELD_GAIN]}}    & shadow[s][GAIN_W-1:0])
                   | ({GAIN_W{keep[s][FIELD_GAIN]}}           & gain_q[s])
                   | ({GAIN_W{!bank_rst_n}}                   & GAIN_ONE);
      offset_q[s] <= ({OFFSET_W{take_write[s][FIELD_OFFSET]}}  & coef_wr_data[OFFSET_W-1:0])
                   | ({OFFSET_W{take_shadow[s][FIELD_OFFSET]}} & shadow[s][GAIN_W+OFFSET_W-1:GAIN_W])
                   | ({OFFSET_W{keep[s][FIELD_OFFSET]}}        & offset_q[s]);
      delay_q[s]  <= ({DELAY_W{take_write[s][FIELD_DELAY]}}    & coef_wr_data)
                   | ({DELAY_W{take_shadow[s][FIELD_DELAY]}}   & shadow[s][COEF_W-1:GAIN_W+OFFSET_W])
                   | ({DELAY_W{keep[s][FIELD_DELAY]}}          & delay_q[s]);
    end
  end

  // Register read port
  always_comb begin
    case (coef_rd_field)
      FIELD_GAIN:   read_value = DELAY_W'(gain_q[coef_rd_sub]);
      FIELD_OFFSET: read_value = DELAY_W'(offset_q[coef_rd_sub]);
      FIELD_DELAY:  read_value = delay_q[coef_rd_sub];
      default:      read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    read_q <= read_value;
  end

  assign coef_rd_data = read_q;

  // Manual access taken
  // The flag copies the bank's reset level at each edge, so in the cycle
  // after an edge it tells whether the access presented there was carried out.
  always_ff @(posedge clk) begin
    taken_q <= bank_rst_n;
  end

  assign coef_taken = taken_q;

  // Lane view: lane k at beat phase p serves sub-stream 8*(k/2) + 2p + k%2
  for (genvar k = 0; k < LANES; k++) begin : g_k
    for (genvar p = 0; p < 4; p++) begin : g_p
      assign lane_gain[k][p]   = gain_q[8 * (k / 2) + 2 * p + k % 2];
      assign lane_offset[k][p] = offset_q[8 * (k / 2) + 2 * p + k % 2];
      assign lane_delay[k][p]  = delay_q[8 * (k / 2) + 2 * p + k % 2];
    end
  end

endmodule
