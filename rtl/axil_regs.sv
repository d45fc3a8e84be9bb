// AXI4-Lite register file, settings staging and commit, status and interrupt.
module axil_regs
  import rsd_pkg::*;
(
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_mode,

  input  logic [7:0]  awaddr,
  input  logic        awvalid,
  output logic        awready,
  input  logic [31:0] wdata,
  input  logic [3:0]  wstrb,
  input  logic        wvalid,
  output logic        wready,
  output logic [1:0]  bresp,
  output logic        bvalid,
  input  logic        bready,
  input  logic [7:0]  araddr,
  input  logic        arvalid,
  output logic        arready,
  output logic [31:0] rdata,
  output logic [1:0]  rresp,
  output logic        rvalid,
  input  logic        rready,
  output logic        irq,

  output settings_t   committed,
  input  logic [4:0]  event_toggle,
  output logic [4:0]  event_copy,
  input  logic        core_reset_n,   // core domain's synchronized reset
  input  logic        core_ready,
  input  logic [5:0]  cand_last
);

  // REGISTER MAP, word index
  localparam logic [5:0] INDEX_ID          = 6'h00;
  localparam logic [5:0] INDEX_CTRL        = 6'h01;
  localparam logic [5:0] INDEX_STATUS      = 6'h02;
  localparam logic [5:0] INDEX_IRQ_ENABLE  = 6'h03;
  localparam logic [5:0] INDEX_FRAME       = 6'h04;
  localparam logic [5:0] INDEX_GATE        = 6'h05;
  localparam logic [5:0] INDEX_CLAMP       = 6'h06;
  localparam logic [5:0] INDEX_SCORE       = 6'h07;
  localparam logic [5:0] INDEX_FRAME_ACT   = 6'h08;
  localparam logic [5:0] INDEX_GATE_ACT    = 6'h09;
  localparam logic [5:0] INDEX_CLAMP_ACT   = 6'h0A;
  localparam logic [5:0] INDEX_SCORE_ACT   = 6'h0B;
  localparam logic [5:0] INDEX_FRAME_COUNT = 6'h0C;
  localparam logic [5:0] INDEX_CAND_LAST   = 6'h0D;

  localparam logic [31:0] ID_VALUE = 32'h5253_0100;

  // REGISTER WORDS
  // FRAME, GATE, CLAMP and SCORE of one settings set, in that order from index 0.
  function automatic logic [3:0][31:0] register_words(settings_t set);
    return {{20'd0, set.score_thr},
            {11'd0, set.k7, 3'd0, set.k5, 3'd0, set.k3},
            {5'd0, set.min_mag, set.t_blue, set.t_red},
            {23'd0, set.dump, set.lines_m1}};
  endfunction

  // WRITE HANDSHAKE
  // Both ready outputs come from one flop that rises only once address and data are
  // both offered, so the two channels are always taken in the same cycle.
  logic write_ready;
  logic write_fire;

  assign write_fire = write_ready && awvalid && wvalid;
  assign awready    = write_ready;
  assign wready     = write_ready;
  assign bresp      = 2'b00;

  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      write_ready <= 1'b0;
      bvalid      <= 1'b0;
    end else begin
      write_ready <= !write_ready && awvalid && wvalid && !bvalid;
      if (write_fire) begin
        bvalid <= 1'b1;
      end else if (bready) begin
        bvalid <= 1'b0;
      end
    end
  end
  /* verilator lint_on SYNCASYNCNET */

  // WRITE DECODE
  logic [5:0]  write_index;
  logic        write_low_byte;
  logic        write_frame;
  logic        write_gate;
  logic        write_clamp;
  logic        write_score;
  logic        write_commit;
  logic        write_status;
  logic        write_irq_enable;

  assign write_index      = awaddr[7:2];
  assign write_low_byte   = write_fire && wstrb[0];
  assign write_frame      = write_fire && write_index == INDEX_FRAME;
  assign write_gate       = write_fire && write_index == INDEX_GATE;
  assign write_clamp      = write_fire && write_index == INDEX_CLAMP;
  assign write_score      = write_fire && write_index == INDEX_SCORE;
  assign write_commit     = write_low_byte && write_index == INDEX_CTRL && wdata[0];
  assign write_status     = write_low_byte && write_index == INDEX_STATUS;
  assign write_irq_enable = write_low_byte && write_index == INDEX_IRQ_ENABLE;

  // STAGING WRITES
  // Byte lanes that wstrb leaves out keep their old value.
  settings_t staging;
  settings_t staging_next;

  always_comb begin
    staging_next = staging;
    if (write_frame) begin
      if (wstrb[0]) staging_next.lines_m1 = wdata[7:0];
      if (wstrb[1]) staging_next.dump = wdata[8];
    end
    if (write_gate) begin
      if (wstrb[0]) staging_next.t_red = wdata[7:0];
      if (wstrb[1]) staging_next.t_blue = wdata[15:8];
      if (wstrb[2]) staging_next.min_mag[7:0] = wdata[23:16];
      if (wstrb[3]) staging_next.min_mag[10:8] = wdata[26:24];
    end
    if (write_clamp) begin
      if (wstrb[0]) staging_next.k3 = wdata[4:0];
      if (wstrb[1]) staging_next.k5 = wdata[12:8];
      if (wstrb[2]) staging_next.k7 = wdata[20:16];
    end
    if (write_score) begin
      if (wstrb[0]) staging_next.score_thr[7:0] = wdata[7:0];
      if (wstrb[1]) staging_next.score_thr[11:8] = wdata[11:8];
    end
  end

  // REGISTER FILE
  // The gate opens on a write handshake, and during reset so that the committed set
  // takes its synchronous reset.
  logic       register_clock;
  logic [4:0] irq_enable;
  logic [4:0] irq_enable_next;

  clock_gate u_register_gate (
    .clock       (clock),
    .enable      (write_fire || !reset_n),
    .test_enable (scan_mode),
    .gated_clock (register_clock)
  );

  assign irq_enable_next = write_irq_enable ? wdata[4:0] : irq_enable;

  always_ff @(posedge register_clock or negedge reset_n) begin
    if (!reset_n) begin
      staging    <= SETTINGS_RESET;
      irq_enable <= '0;
    end else begin
      staging    <= staging_next;
      irq_enable <= irq_enable_next;
    end
  end

  // COMMITTED SET
  // The core reads this set, so it takes the reset synchronously.
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge register_clock) begin
    if (!reset_n) begin
      committed <= SETTINGS_RESET;
    end else if (write_commit) begin
      committed <= staging;
    end
  end
  /* verilator lint_on SYNCASYNCNET */

  // EVENTS FROM THE CORE
  // The copy follows the toggle at every edge, in reset too, so that a reset of either
  // domain neither makes nor repeats an event. It therefore has no reset of its own.
  logic [4:0]  event_seen;
  logic [4:0]  status;
  logic [4:0]  status_clear;
  logic [4:0]  status_next;
  logic [15:0] frame_count;

  always_ff @(posedge clock) begin
    event_copy <= event_toggle;
  end

  assign event_seen   = core_reset_n ? event_toggle ^ event_copy : 5'd0;
  assign status_clear = write_status ? wdata[4:0] : 5'd0;
  assign status_next  = event_seen | (status & ~status_clear);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      status      <= '0;
      frame_count <= '0;
    end else begin
      status      <= status_next;
      frame_count <= frame_count + {15'd0, event_seen[0]};
    end
  end

  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(status_next & irq_enable_next);
    end
  end
  /* verilator lint_on SYNCASYNCNET */

  // READ
  logic        read_fire;
  logic        read_waiting;
  logic [31:0] read_value;

  assign read_fire    = arready && arvalid;
  assign read_waiting = read_fire || (rvalid && !rready);
  assign rresp        = 2'b00;

  logic [3:0][31:0] staging_words;
  logic [3:0][31:0] committed_words;

  assign staging_words   = register_words(staging);
  assign committed_words = register_words(committed);

  always_comb begin
    case (araddr[7:2])
      INDEX_ID:          read_value = ID_VALUE;
      INDEX_STATUS:      read_value = {23'd0, core_ready, 3'd0, status};
      INDEX_IRQ_ENABLE:  read_value = {27'd0, irq_enable};
      INDEX_FRAME:       read_value = staging_words[0];
      INDEX_GATE:        read_value = staging_words[1];
      INDEX_CLAMP:       read_value = staging_words[2];
      INDEX_SCORE:       read_value = staging_words[3];
      INDEX_FRAME_ACT:   read_value = committed_words[0];
      INDEX_GATE_ACT:    read_value = committed_words[1];
      INDEX_CLAMP_ACT:   read_value = committed_words[2];
      INDEX_SCORE_ACT:   read_value = committed_words[3];
      INDEX_FRAME_COUNT: read_value = {16'd0, frame_count};
      INDEX_CAND_LAST:   read_value = {26'd0, cand_last};
      default:           read_value = 32'd0;
    endcase
  end

  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      arready <= 1'b0;
      rvalid  <= 1'b0;
      rdata   <= '0;
    end else begin
      arready <= !read_waiting;
      rvalid  <= read_waiting;
      if (read_fire) begin
        rdata <= read_value;
      end
    end
  end
  /* verilator lint_on SYNCASYNCNET */

  // CHECKS
  /* verilator lint_off SYNCASYNCNET */
  // The master's hold rules are not asserted here: a master may drop its valids as soon as
  // cfg_rst_n falls, two edges before the synchronized reset reaches this slave.
  a_b_held: assert property (@(posedge clock) disable iff (reset_n !== 1'b1)
    !$past(reset_n === 1'b1 && bvalid && !bready) || bvalid);
  a_r_held: assert property (@(posedge clock) disable iff (reset_n !== 1'b1)
    !$past(reset_n === 1'b1 && rvalid && !rready) || (rvalid && rdata == $past(rdata)));
  a_one_write: assert property (@(posedge clock) disable iff (reset_n !== 1'b1)
    !(write_ready && bvalid));
  a_one_read: assert property (@(posedge clock) disable iff (reset_n !== 1'b1)
    !(arready && rvalid));
  /* verilator lint_on SYNCASYNCNET */

endmodule
