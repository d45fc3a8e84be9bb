// Pixel front end: framing, luma, color gate, line buffer, Sobel gradient and direction.
module pix_front
  import rsd_pkg::*;
(
  input  logic            clock,
  input  logic            reset_n,
  input  logic            scan_mode,
  input  logic            init_done,

  input  logic [23:0]     s_tdata,
  input  logic            s_tuser,
  input  logic            s_tlast,
  input  logic            s_tvalid,
  output logic            s_tready,

  input  settings_t       committed,
  output settings_t [1:0] settings,
  input  logic [1:0]      frame_release,

  output logic            pix_valid,
  output pix_rec_t        pix_record,
  input  logic            pix_ready,

  output logic            start_early,
  output logic            start_missing,
  output logic            line_length
);

  // Flags that travel with a pixel down the pipeline.
  typedef struct packed {
    logic valid;
    logic frame;
    logic first;
    logic cut;
    logic frame_end;
  } tag_t;

  typedef struct packed {
    logic [9:0]        sum;          // top + 2 * middle + bottom luma
    logic signed [8:0] difference;   // bottom - top luma
    logic              gate;         // any gate bit of the column
  } column_t;

  // INPUT BUFFER
  // A frame takes the committed set in the cycle its first pixel is accepted at the port,
  // which can be long before the pixel leaves the buffer. The set is kept in
  // start_settings, and the input holds until that pixel has been taken, so that the
  // buffer never holds two first pixels.
  logic        beat_valid;
  logic        beat_take;
  logic        beat_user;
  logic        beat_last;
  logic [23:0] beat_data;
  logic        port_start;
  logic        start_taken;
  logic        start_pending;
  logic        start_pending_next;

  assign port_start         = s_tvalid && s_tready && s_tuser;
  assign start_pending_next = port_start || (start_pending && !start_taken);

  skid_buffer #(.WIDTH(26)) u_input (
    .clock     (clock),
    .reset_n   (reset_n),
    .enable    (init_done && !start_pending_next),
    .in_valid  (s_tvalid),
    .in_ready  (s_tready),
    .in_data   ({s_tuser, s_tlast, s_tdata}),
    .out_valid (beat_valid),
    .out_ready (beat_take),
    .out_data  ({beat_user, beat_last, beat_data})
  );

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      start_pending <= 1'b0;
    end else begin
      start_pending <= start_pending_next;
    end
  end

  logic      start_clock;
  settings_t start_settings;

  clock_gate u_start_gate (
    .clock       (clock),
    .enable      (port_start),
    .test_enable (scan_mode),
    .gated_clock (start_clock)
  );

  always_ff @(posedge start_clock) begin
    start_settings <= committed;
  end

  // FRAMING
  // column and line hold the position of the last accepted pixel.
  logic       in_frame;
  logic [7:0] column;
  logic [7:0] line;
  logic       frame;
  logic [1:0] slot_held;
  logic       advance;
  logic       new_frame;
  logic [7:0] pixel_column;
  logic [7:0] pixel_line;
  logic       pixel_frame_end;
  logic       drop;
  logic       slot_wait;
  logic       pixel_take;
  logic [1:0] settings_load;

  assign new_frame       = ~frame;
  assign pixel_column    = beat_user ? 8'd0 : column + 8'd1;
  assign pixel_line      = beat_user ? 8'd0 : line + {7'd0, column == 8'd255};
  assign pixel_frame_end = !beat_user && pixel_column == 8'd255
                           && pixel_line == settings[frame].lines_m1;
  assign drop            = !in_frame && !beat_user;
  assign slot_wait       = beat_user && slot_held[new_frame];
  assign beat_take       = beat_valid && (drop || (advance && !slot_wait));
  assign pixel_take      = beat_take && !drop;
  assign start_taken     = pixel_take && beat_user;
  assign settings_load   = {2{start_taken}} & {new_frame, !new_frame};

  // The first frame after reset takes frame bit 0.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      in_frame  <= 1'b0;
      column    <= 8'd0;
      line      <= 8'd0;
      frame     <= 1'b1;
      slot_held <= 2'b00;
    end else begin
      if (pixel_take) begin
        in_frame <= !pixel_frame_end;
        column   <= pixel_column;
        line     <= pixel_line;
        frame    <= beat_user ? new_frame : frame;
      end
      slot_held <= settings_load | (slot_held & ~frame_release);
    end
  end

  // ERROR EVENTS
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      start_early   <= 1'b0;
      start_missing <= 1'b0;
      line_length   <= 1'b0;
    end else begin
      start_early   <= pixel_take && beat_user && in_frame;
      start_missing <= beat_take && drop;
      line_length   <= pixel_take && (beat_last != (pixel_column == 8'd255));
    end
  end

  // SETTINGS SETS
  for (genvar slot = 0; slot < 2; slot++) begin : g_settings
    logic      settings_clock;
    settings_t loaded;

    clock_gate u_settings_gate (
      .clock       (clock),
      .enable      (settings_load[slot]),
      .test_enable (scan_mode),
      .gated_clock (settings_clock)
    );

    always_ff @(posedge settings_clock or negedge reset_n) begin
      if (!reset_n) begin
        loaded <= '0;
      end else begin
        loaded <= start_settings;
      end
    end

    assign settings[slot] = loaded;
  end

  // PIPELINE CLOCK
  // Every stage holds while the record at the output waits. The line buffer's read data
  // arrives on the free-running clock and is held in line_queue until its pixel moves on.
  tag_t s0_tag;
  tag_t s1_tag;
  tag_t s2_tag;
  tag_t s3_tag;
  tag_t s4_tag;
  logic pipeline_clock;
  logic pipeline_busy;

  assign advance       = !pix_valid || pix_ready;
  assign pipeline_busy = s0_tag.valid || s1_tag.valid || s2_tag.valid || s3_tag.valid
                         || s4_tag.valid || pix_valid;

  clock_gate u_pipeline_gate (
    .clock       (clock),
    .enable      (pixel_take || (advance && pipeline_busy)),
    .test_enable (scan_mode),
    .gated_clock (pipeline_clock)
  );

  // STAGE 0, accepted pixel
  logic [7:0] s0_red;
  logic [7:0] s0_green;
  logic [7:0] s0_blue;

  always_ff @(posedge pipeline_clock or negedge reset_n) begin
    if (!reset_n) begin
      s0_tag <= '0;
    end else begin
      s0_tag.valid     <= pixel_take;
      s0_tag.frame     <= beat_user ? new_frame : frame;
      s0_tag.first     <= beat_user;
      s0_tag.cut       <= beat_user && in_frame;
      s0_tag.frame_end <= pixel_frame_end;
    end
  end

  always_ff @(posedge pipeline_clock) begin
    s0_red   <= beat_data[23:16];
    s0_green <= beat_data[15:8];
    s0_blue  <= beat_data[7:0];
  end

  // STAGE 1, luma and color sum
  logic [9:0]  s0_sum;
  logic [10:0] s0_weighted;
  logic [7:0]  s0_luma;
  logic [9:0]  s1_sum;
  logic [7:0]  s1_luma;
  logic [7:0]  s1_red;
  logic [7:0]  s1_blue;

  assign s0_sum      = {2'd0, s0_red} + {2'd0, s0_green} + {2'd0, s0_blue};
  assign s0_weighted = {3'd0, s0_red} + {3'd0, s0_red} + {1'd0, s0_green, 2'd0} + {3'd0, s0_green}
                       + {3'd0, s0_blue};
  assign s0_luma     = 8'(s0_weighted >> 3);

  always_ff @(posedge pipeline_clock or negedge reset_n) begin
    if (!reset_n) begin
      s1_tag <= '0;
    end else begin
      s1_tag <= s0_tag;
    end
  end

  always_ff @(posedge pipeline_clock) begin
    s1_sum  <= s0_sum;
    s1_luma <= s0_luma;
    s1_red  <= s0_red;
    s1_blue <= s0_blue;
  end

  // STAGE 2, color gate
  // R * 256 > T * sum holds exactly when (T * sum) >> 8 < R, since R * 256 has no low bits.
  logic [17:0] red_product;
  logic [17:0] blue_product;
  logic        s1_gate;
  logic        s2_gate;
  logic [7:0]  s2_luma;

  assign red_product  = settings[s1_tag.frame].t_red * s1_sum;
  assign blue_product = settings[s1_tag.frame].t_blue * s1_sum;
  assign s1_gate      = (red_product >> 8) < 18'(s1_red) || (blue_product >> 8) < 18'(s1_blue);

  always_ff @(posedge pipeline_clock or negedge reset_n) begin
    if (!reset_n) begin
      s2_tag <= '0;
    end else begin
      s2_tag <= s1_tag;
    end
  end

  always_ff @(posedge pipeline_clock) begin
    s2_gate <= s1_gate;
    s2_luma <= s1_luma;
  end

  // LUMA LINE BUFFER
  // One word per pixel column: {gate, luma} of line y-1 in bits 8:0 and of line y-2 in
  // bits 17:9. Each pixel reads its column once, at its acceptance, and writes it back
  // once when it leaves stage 2.
  logic        read_enable;
  logic [7:0]  read_address;
  logic [31:0] read_data;
  logic        write_enable;
  logic [7:0]  write_address;
  logic [17:0] write_data;
  logic [13:0] unused_read_data;

  sram_2p #(.WORDS(256)) u_luma_lines (
    .clock         (clock),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    ({14'd0, write_data})
  );

  assign unused_read_data = read_data[31:18];

  always_ff @(posedge pipeline_clock) begin
    read_address <= pixel_column;
  end

  // Read data is ready two edges after the read enable: one for the macro, one for the
  // flops at its pins.
  logic        read_pending;
  logic        line_valid;
  logic [17:0] line_data;
  logic        consume;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_enable  <= 1'b0;
      read_pending <= 1'b0;
      line_valid   <= 1'b0;
      write_enable <= 1'b0;
    end else begin
      read_enable  <= pixel_take;
      read_pending <= read_enable;
      line_valid   <= read_pending;
      write_enable <= consume;
    end
  end

  always_ff @(posedge clock) begin
    line_data <= read_data[17:0];
  end

  // LINE QUEUE
  // Holds the read words of pixels in stages 0 to 2 that are stalled, oldest first. The
  // word of the pixel in stage 2 is the queue head, or the pin flops when the queue is empty.
  logic [17:0] line_queue [3];
  logic [1:0]  queue_count;
  logic [1:0]  queue_base;
  logic        queue_pop;
  logic        queue_push;
  logic [17:0] column_word;

  assign consume     = advance && s2_tag.valid;
  assign queue_pop   = consume && queue_count != 2'd0;
  assign queue_push  = line_valid && !(consume && queue_count == 2'd0);
  assign queue_base  = queue_count - {1'b0, queue_pop};
  assign column_word = queue_count != 2'd0 ? line_queue[0] : line_data;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= queue_base + {1'b0, queue_push};
    end
  end

  always_ff @(posedge clock) begin
    for (int entry = 0; entry < 3; entry++) begin
      if (queue_push && queue_base == entry[1:0]) begin
        line_queue[entry] <= line_data;
      end else if (queue_pop && entry < 2) begin
        line_queue[entry] <= line_queue[entry + 1];
      end
    end
  end

  // STAGE 3, window columns
  // Each column of the 3x3 window is kept as the two sums that the Sobel kernels need.
  column_t column_terms;
  column_t window [3];   // 0 is column x, 2 is column x-2

  assign column_terms.sum        = {2'd0, column_word[16:9]} + {1'd0, column_word[7:0], 1'b0}
                                   + {2'd0, s2_luma};
  assign column_terms.difference = $signed({1'b0, s2_luma}) - $signed({1'b0, column_word[16:9]});
  assign column_terms.gate       = column_word[17] || column_word[8] || s2_gate;

  always_ff @(posedge pipeline_clock or negedge reset_n) begin
    if (!reset_n) begin
      s3_tag        <= '0;
      write_address <= 8'd0;
    end else begin
      s3_tag <= s2_tag;
      if (s2_tag.valid) begin
        write_address <= s2_tag.first ? 8'd0 : write_address + 8'd1;
      end
    end
  end

  always_ff @(posedge pipeline_clock) begin
    write_data <= {column_word[8:0], s2_gate, s2_luma};
    if (s2_tag.valid) begin
      window[0] <= column_terms;
      window[1] <= window[0];
      window[2] <= window[1];
    end
  end

  // STAGE 4, gradient
  logic signed [10:0] gradient_x;
  logic signed [10:0] gradient_y;
  logic [9:0]         s3_abs_x;
  logic [9:0]         s3_abs_y;
  logic [9:0]         s4_abs_x;
  logic [9:0]         s4_abs_y;
  logic               s4_negative_x;
  logic               s4_negative_y;
  logic               s4_gate;

  assign gradient_x = $signed({1'b0, window[0].sum}) - $signed({1'b0, window[2].sum});
  assign gradient_y = 11'(window[2].difference) + 11'(window[1].difference) * 11'sd2
                      + 11'(window[0].difference);
  assign s3_abs_x   = gradient_x[10] ? 10'(-gradient_x) : gradient_x[9:0];
  assign s3_abs_y   = gradient_y[10] ? 10'(-gradient_y) : gradient_y[9:0];

  always_ff @(posedge pipeline_clock or negedge reset_n) begin
    if (!reset_n) begin
      s4_tag <= '0;
    end else begin
      s4_tag <= s3_tag;
    end
  end

  always_ff @(posedge pipeline_clock) begin
    s4_abs_x      <= s3_abs_x;
    s4_abs_y      <= s3_abs_y;
    s4_negative_x <= gradient_x[10];
    s4_negative_y <= gradient_y[10];
    s4_gate       <= window[0].gate || window[1].gate || window[2].gate;
  end

  // MAGNITUDE AND DIRECTION SECTOR
  // 69/256 stands in for tan(15 degrees), as 64 + 4 + 1 in shifts and adds.
  logic [10:0] magnitude;
  logic [17:0] scaled_x;
  logic [17:0] scaled_y;
  logic [1:0]  fold;
  logic [3:0]  sector;

  assign magnitude = {1'b0, s4_abs_x} + {1'b0, s4_abs_y};
  assign scaled_x  = {2'd0, s4_abs_x, 6'd0} + {6'd0, s4_abs_x, 2'd0} + {8'd0, s4_abs_x};
  assign scaled_y  = {2'd0, s4_abs_y, 6'd0} + {6'd0, s4_abs_y, 2'd0} + {8'd0, s4_abs_y};

  always_comb begin
    if ({s4_abs_y, 8'd0} < scaled_x) begin
      fold = 2'd0;
    end else if (s4_abs_y <= s4_abs_x) begin
      fold = 2'd1;
    end else if ({s4_abs_x, 8'd0} >= scaled_y) begin
      fold = 2'd2;
    end else begin
      fold = 2'd3;
    end
  end

  always_comb begin
    case ({s4_negative_x, s4_negative_y})
      2'b00:   sector = {2'd0, fold};
      2'b10:   sector = 4'd6 - {2'd0, fold};
      2'b11:   sector = 4'd6 + {2'd0, fold};
      default: sector = fold == 2'd0 ? 4'd0 : 4'd12 - {2'd0, fold};
    endcase
  end

  // PIXEL POSITION AT THE OUTPUT
  // The output keeps its own copy of the position, counted from each first pixel, so that
  // the coordinates need not travel down the pipeline.
  logic [7:0] record_column;
  logic [7:0] record_line;
  logic [7:0] s4_column;
  logic [7:0] s4_line;
  logic       window_full;
  logic       pass;

  assign s4_column   = s4_tag.first ? 8'd0 : record_column + 8'd1;
  assign s4_line     = s4_tag.first ? 8'd0 : record_line + {7'd0, record_column == 8'd255};
  assign window_full = s4_column >= 8'd2 && s4_line >= 8'd2;
  assign pass        = window_full && s4_gate && magnitude != 11'd0
                       && magnitude >= settings[s4_tag.frame].min_mag;

  // OUTPUT RECORD
  // Sector and weight are zero when the pixel does not pass, because the window of the
  // first two lines and columns holds stale or unwritten line buffer words. The weight is
  // the magnitude shifted down to the width of its field, saturating from 512 up.
  localparam int WEIGHT_BITS = $bits(pix_record.weight);

  always_ff @(posedge pipeline_clock or negedge reset_n) begin
    if (!reset_n) begin
      pix_valid     <= 1'b0;
      pix_record    <= '0;
      record_column <= 8'd0;
      record_line   <= 8'd0;
    end else begin
      pix_valid             <= s4_tag.valid;
      pix_record.frame      <= s4_tag.frame;
      pix_record.first      <= s4_tag.first;
      pix_record.cut        <= s4_tag.cut;
      pix_record.cut_line   <= record_line;
      pix_record.line_end   <= s4_column == 8'd255;
      pix_record.line       <= s4_line;
      pix_record.frame_end  <= s4_tag.frame_end;
      pix_record.pass       <= pass;
      pix_record.xs         <= record_column;
      pix_record.ys         <= s4_line - 8'd1;
      pix_record.sector     <= pass ? sector : 4'd0;
      pix_record.weight     <= !pass ? '0 : magnitude[10:9] != 2'd0 ? '1 : magnitude[8 -: WEIGHT_BITS];
      if (s4_tag.valid) begin
        record_column <= s4_column;
        record_line   <= s4_line;
      end
    end
  end

  // CHECKS
  /* verilator lint_off SYNCASYNCNET */
  a_line_in_frame: assert property (@(posedge clock) disable iff (reset_n !== 1'b1)
    !in_frame || line <= settings[frame].lines_m1);
  a_start_on_free_set: assert property (@(posedge clock) disable iff (reset_n !== 1'b1)
    !(pixel_take && beat_user) || !slot_held[new_frame]);
  a_release_held_set: assert property (@(posedge clock) disable iff (reset_n !== 1'b1)
    (frame_release & ~slot_held) == 2'b00);
  a_line_word_ready: assert property (@(posedge clock) disable iff (reset_n !== 1'b1)
    !consume || queue_count != 2'd0 || line_valid);
  a_queue_bound: assert property (@(posedge clock) disable iff (reset_n !== 1'b1)
    queue_count != 2'd3 || !queue_push || queue_pop);
  a_record_frame_end: assert property (@(posedge clock) disable iff (reset_n !== 1'b1)
    !(pix_valid && pix_record.frame_end)
    || (pix_record.line_end && pix_record.line == settings[pix_record.frame].lines_m1));
  a_record_position: assert property (@(posedge clock) disable iff (reset_n !== 1'b1)
    !(pix_valid && pix_record.first) || (pix_record.line == 8'd0 && !pix_record.line_end));
  a_record_held: assert property (@(posedge clock) disable iff (reset_n !== 1'b1)
    !$past(reset_n === 1'b1 && pix_valid && !pix_ready) || (pix_valid && pix_record == $past(pix_record)));
  /* verilator lint_on SYNCASYNCNET */

endmodule
