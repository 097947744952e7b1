// =============================================================================
// capture.sv   Superframe position, field selection and buffer writes
// =============================================================================
module capture
  import tical_pkg::*;
#(
  localparam int DESC_W = 56
) (
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic                         beat_valid,
  input  logic [LANES*SAMPLE_W-1:0]    beat_data,
  input  logic [1:0]                   beat_phase,
  input  logic                         frame_strobe,

  input  logic                         cap_en,
  input  logic [POS_W-1:0]             sf_len,
  input  logic [POS_W-1:0]             sf_offset,
  input  logic [FIELDS-1:0]            field_enable,
  input  logic [FIELDS-1:0]            field_last,
  input  logic [FIELDS*POS_W-1:0]      field_start,
  input  logic [FIELDS*7-1:0]          field_words,
  input  logic [FIELDS*8-1:0]          field_stride,
  input  logic [FIELDS*12-1:0]         field_repeat,
  input  logic [FIELDS*POS_W-1:0]      field_spacing,
  input  logic [FIELDS*12-1:0]         field_sym_base,
  input  logic [FIELDS-1:0]            field_store,
  input  logic [FIELDS*12-1:0]         field_sym_incr,
  input  logic                         overrun_clear,
  input  logic                         est_in_reset,

  output logic                         boundary,
  output logic [15:0]                  overrun,

  output logic [CAP_BUFFERS-1:0]       cap_wen,
  output logic [6:0]                   cap_waddr,
  output logic [63:0]                  cap_wdata,
  output logic [CAP_BUFFERS-1:0]       cap_full,
  output logic [CAP_BUFFERS*DESC_W-1:0] cap_desc,
  input  logic [CAP_BUFFERS-1:0]       cap_release
);

  localparam int BEAT_W = LANES*SAMPLE_W;

  // ===========================================================================
  // Position counter
  // ===========================================================================
  logic              strobe_q;
  logic [POS_W-1:0]  position_q;
  logic [POS_W-1:0]  current_pos;
  logic              realign;
  logic              wrap;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strobe_q <= 1'b0;
    end else begin
      strobe_q <= frame_strobe;
    end
  end

  assign current_pos = strobe_q ? sf_offset : position_q;
  assign realign     = strobe_q && (position_q != sf_offset);
  assign wrap        = (current_pos >= sf_len);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position_q <= '0;
    end else if (beat_valid) begin
      position_q <= wrap ? '0 : current_pos + 1'b1;
    end else begin
      position_q <= current_pos;
    end
  end

  // Stage A registers
  logic              a_valid;
  logic [BEAT_W-1:0] a_data;
  logic [1:0]        a_phase;
  logic [POS_W-1:0]  a_pos;
  logic              a_wrap;
  logic              a_realign;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid   <= 1'b0;
      a_realign <= 1'b0;
      boundary  <= 1'b0;
    end else begin
      a_valid   <= beat_valid;
      a_realign <= realign;
      boundary  <= beat_valid && (current_pos == '0);
    end
  end

  always_ff @(posedge clk) begin
    a_data  <= beat_data;
    a_phase <= beat_phase;
    a_pos   <= current_pos;
    a_wrap  <= wrap;
  end

  // ===========================================================================
  // Field table
  // ===========================================================================
  logic [FIELDS-1:0] hit;
  logic [FIELDS-1:0] b_hit;
  logic              b_valid;
  logic [BEAT_W-1:0] b_data;
  logic [1:0]        b_phase;
  logic [POS_W-1:0]  b_pos;
  logic [FIELDS-1:0] hit_last;
  logic [6:0]        hit_words    [FIELDS];
  logic [7:0]        hit_stride   [FIELDS];
  logic [FIELDS-1:0] hit_store;
  logic [11:0]       hit_sym_addr [FIELDS];

  for (genvar i = 0; i < FIELDS; i++) begin : g_field
    cap_field u_field (
      .clk          (clk),
      .rst_n        (rst_n),
      .enable       (field_enable[i]),
      .last         (field_last[i]),
      .start        (field_start[i*POS_W +: POS_W]),
      .words        (field_words[i*7 +: 7]),
      .stride       (field_stride[i*8 +: 8]),
      .repeat_m1    (field_repeat[i*12 +: 12]),
      .spacing      (field_spacing[i*POS_W +: POS_W]),
      .sym_base     (field_sym_base[i*12 +: 12]),
      .store        (field_store[i]),
      .sym_incr     (field_sym_incr[i*12 +: 12]),
      .beat_valid   (a_valid),
      .beat_wrap    (a_wrap),
      .realign      (a_realign),
      .hit          (hit[i]),
      .hit_last     (hit_last[i]),
      .hit_words    (hit_words[i]),
      .hit_stride   (hit_stride[i]),
      .hit_store    (hit_store[i]),
      .hit_sym_addr (hit_sym_addr[i])
    );
  end

  // Stage B registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_hit   <= '0;
      b_valid <= 1'b0;
    end else begin
      b_hit   <= hit;
      b_valid <= a_valid;
    end
  end

  always_ff @(posedge clk) begin
    b_data  <= a_data;
    b_phase <= a_phase;
    b_pos   <= a_pos;
  end

  // ===========================================================================
  // Start decision
  // ===========================================================================
  logic [2:0]             select;
  logic                   any_hit;
  logic                   select_last;
  logic [6:0]             select_words;
  logic [7:0]             select_stride;
  logic                   select_store;
  logic [11:0]            select_sym;

  always_comb begin
    select = 3'd0;
    for (int i = FIELDS-1; i >= 0; i--) begin
      if (b_hit[i]) begin
        select = 3'(i);
      end
    end
  end

  assign any_hit       = |b_hit;
  assign select_last   = hit_last[select];
  assign select_words  = hit_words[select];
  assign select_stride = hit_stride[select] | 8'h01;
  assign select_store  = hit_store[select];
  assign select_sym    = hit_sym_addr[select];

  logic [CAP_BUFFERS-1:0] writing_q;
  logic [CAP_BUFFERS-1:0] full_q;
  logic [CAP_BUFFERS-1:0] draining_q;
  logic [CAP_BUFFERS-1:0] free;
  logic [2:0]             free_count;
  logic                   two_free;
  logic [1:0]             ring_q;
  logic                   active_q;
  logic                   request;
  logic                   available;
  logic                   start;
  logic                   skip;

  assign free = ~(writing_q | full_q | draining_q);

  always_comb begin
    free_count = 3'd0;
    for (int i = 0; i < CAP_BUFFERS; i++) begin
      free_count = free_count + 3'(free[i]);
    end
  end

  assign two_free = (free_count >= 3'd2);

  assign request   = any_hit && cap_en && !est_in_reset && !active_q;
  assign available = free[ring_q] && (select_last || two_free);
  assign start     = request && available;
  assign skip      = request && !available;

  // ===========================================================================
  // Occurrence writer
  // ===========================================================================
  logic [1:0]  buffer_q;
  logic [2:0]  entry_q;
  logic        last_q;
  logic [6:0]  words_q;
  logic [7:0]  stride_q;
  logic [7:0]  gap_q;
  logic [6:0]  index_q;
  logic        take;
  logic        word_done;
  logic        finish_q;
  logic [1:0]  finish_buffer_q;

  assign take      = active_q && b_valid && (gap_q == 8'd0);
  assign word_done = take && (index_q == words_q);

  always_ff @(posedge clk) begin
    if (!rst_n || est_in_reset) begin
      active_q <= 1'b0;
      finish_q <= 1'b0;
      ring_q   <= 2'd0;
    end else begin
      if (start) begin
        active_q <= (select_words != 7'd0);
        finish_q <= (select_words == 7'd0);
        ring_q   <= ring_q + 2'd1;
      end else begin
        active_q <= active_q && !word_done;
        finish_q <= word_done;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      buffer_q        <= ring_q;
      entry_q         <= select;
      last_q          <= select_last;
      words_q         <= select_words;
      stride_q        <= select_stride;
      gap_q           <= select_stride - 8'd1;
      index_q         <= 7'd1;
      finish_buffer_q <= ring_q;
    end else if (active_q && b_valid) begin
      if (gap_q == 8'd0) begin
        gap_q   <= stride_q - 8'd1;
        index_q <= index_q + 7'd1;
      end else begin
        gap_q   <= gap_q - 8'd1;
      end
      finish_buffer_q <= buffer_q;
    end
  end

  // Buffer write port
  logic [2:0]  word_entry;
  logic        word_last;
  logic [6:0]  word_index;

  assign word_entry = start ? select : entry_q;
  assign word_last  = start ? select_last : last_q;
  assign word_index = start ? 7'd0 : index_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cap_wen <= '0;
    end else begin
      for (int i = 0; i < CAP_BUFFERS; i++) begin
        cap_wen[i] <= (start && (ring_q == 2'(i))) || (take && (buffer_q == 2'(i)));
      end
    end
  end

  always_ff @(posedge clk) begin
    cap_waddr <= word_index;
    cap_wdata <= {word_entry, word_last, b_phase, 3'd0, word_index, b_data};
  end

  // ===========================================================================
  // Descriptors
  // ===========================================================================
  logic [DESC_W-1:0] desc_q [CAP_BUFFERS];

  always_ff @(posedge clk) begin
    for (int i = 0; i < CAP_BUFFERS; i++) begin
      if (start && (ring_q == 2'(i))) begin
        desc_q[i] <= {select, select_last, select_words, select_stride, b_pos, select_sym, select_store};
      end
    end
  end

  for (genvar i = 0; i < CAP_BUFFERS; i++) begin : g_desc
    assign cap_desc[i*DESC_W +: DESC_W] = desc_q[i];
  end

  // ===========================================================================
  // Buffer handshake
  // ===========================================================================
  logic [CAP_BUFFERS-1:0] release_sync;

  sync_2ff #(
    .WIDTH (CAP_BUFFERS)
  ) u_sync_release (
    .clk (clk),
    .d   (cap_release),
    .q   (release_sync)
  );

  // A reset sends every buffer through draining, so a release still high
  // from before the reset is waited out and never read as a new one.
  always_ff @(posedge clk) begin
    for (int i = 0; i < CAP_BUFFERS; i++) begin
      if (!rst_n || est_in_reset) begin
        writing_q[i]  <= 1'b0;
        full_q[i]     <= 1'b0;
        draining_q[i] <= 1'b1;
      end else begin
        if (start && (ring_q == 2'(i))) begin
          writing_q[i] <= 1'b1;
        end else if (finish_q && (finish_buffer_q == 2'(i))) begin
          writing_q[i] <= 1'b0;
        end

        if (finish_q && (finish_buffer_q == 2'(i))) begin
          full_q[i] <= 1'b1;
        end else if (full_q[i] && release_sync[i]) begin
          full_q[i] <= 1'b0;
        end

        if (full_q[i] && release_sync[i]) begin
          draining_q[i] <= 1'b1;
        end else if (draining_q[i] && !release_sync[i]) begin
          draining_q[i] <= 1'b0;
        end
      end
    end
  end

  assign cap_full = full_q;

  // ===========================================================================
  // Overrun count
  // ===========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n || overrun_clear) begin
      overrun <= '0;
    end else if (skip && (overrun != 16'hFFFF)) begin
      overrun <= overrun + 16'd1;
    end
  end

endmodule
