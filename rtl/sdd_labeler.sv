// Labeler: provisional labels of the final pass, region statistics in EQ and
// RS, and the tile's trailer. Groups enter a FIFO, the label stage sends their
// label beats at once and hands them to the region engine, whose merges reach
// EQ through a queue and whose closing regions are written to RS one a cycle.
// Once the engine has taken a blank row after the tile and the queue is
// empty, the trailer walks the labels and sends the map, the records and the
// summary beat.
module sdd_labeler
  import sdd_pkg::*;
  import sdd_labeler_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  input  logic class_valid,
  input  pixel_tag_t class_tag,
  input  logic [LANES*22-1:0] classes,
  output logic final_ready,

  input  logic tile_begin,
  input  logic [15:0] tile_number,
  input  logic tile_fallback,

  output logic out_valid,
  input  logic out_ready,
  output logic [63:0] out_data,
  output logic out_user,
  output logic out_last,

  output logic busy
);

  // Unit clock gate
  logic gated_clk;
  logic clock_enable;
  logic tile_open;
  logic head_valid;

  // The clock also runs while final_ready is low, so that it rises again
  // whenever the labeler is idle
  // The gate stays open in reset, because a reset that is low from power-up
  // has no falling edge and would otherwise never reach the gated flops.
  assign clock_enable = !rst_n || tile_open || (class_valid && class_tag.pass == PASS_FINAL) || tile_begin || head_valid
    || out_valid || !final_ready;

  sdd_clock_gate u_clock_gate (
    .clk(clk),
    .enable(clock_enable),
    .test_enable(test_enable),
    .gated_clk(gated_clk)
  );

  // ---------------------------------------------------------------------
  // Input FIFO
  logic head_take;
  logic [LANES-1:0] head_defect;
  pair_stats_t [PAIRS-1:0] head_pairs;
  logic [5:0] head_y;
  logic [GROUP_BITS-1:0] head_group;
  logic head_last;
  logic allow;

  sdd_labeler_input u_input (
    .clk(gated_clk),
    .rst_n(rst_n),
    .class_valid(class_valid),
    .class_tag(class_tag),
    .classes(classes),
    .head_valid(head_valid),
    .head_take(head_take),
    .head_defect(head_defect),
    .head_pairs(head_pairs),
    .head_y(head_y),
    .head_group(head_group),
    .head_last(head_last),
    .allow(allow),
    .ready(final_ready)
  );

  // ---------------------------------------------------------------------
  // Label stage
  logic beat_valid;
  logic beat_ready;
  logic [63:0] beat_data;
  logic entry_valid;
  logic entry_take;
  logic [LANES-1:0] entry_current;
  logic [LANES-1:0] entry_new;
  logic [LANES*8-1:0] entry_labels;
  pair_stats_t [PAIRS-1:0] entry_pairs;
  logic entry_first_defect;
  logic [5:0] entry_y;
  logic [GROUP_BITS-1:0] entry_group;
  logic entry_blank;
  logic entry_last;
  logic [7:0] label_count;
  logic overflow;

  sdd_labeler_label u_label (
    .clk(gated_clk),
    .rst_n(rst_n),
    .head_valid(head_valid),
    .head_take(head_take),
    .head_defect(head_defect),
    .head_pairs(head_pairs),
    .head_y(head_y),
    .head_group(head_group),
    .head_last(head_last),
    .beat_valid(beat_valid),
    .beat_ready(beat_ready),
    .beat_data(beat_data),
    .entry_valid(entry_valid),
    .entry_take(entry_take),
    .entry_current(entry_current),
    .entry_new(entry_new),
    .entry_labels(entry_labels),
    .entry_pairs(entry_pairs),
    .entry_first_defect(entry_first_defect),
    .entry_y(entry_y),
    .entry_group(entry_group),
    .entry_blank(entry_blank),
    .entry_last(entry_last),
    .label_count(label_count),
    .overflow(overflow)
  );

  // ---------------------------------------------------------------------
  // Region engine and the EQ queue
  logic [PAIRS-1:0] eq_push;
  logic [PAIRS*16-1:0] eq_push_data;
  logic eq_room;
  logic engine_rs_write;
  logic [7:0] engine_rs_root;
  bundle_t engine_rs_bundle;
  logic [5:0] engine_rs_y_max;
  logic engine_done;

  sdd_labeler_engine u_engine (
    .clk(gated_clk),
    .rst_n(rst_n),
    .group_valid(entry_valid),
    .group_take(entry_take),
    .group_current(entry_current),
    .group_new(entry_new),
    .group_labels(entry_labels),
    .group_pairs(entry_pairs),
    .group_first_defect(entry_first_defect),
    .group_y(entry_y),
    .group_number(entry_group),
    .group_blank(entry_blank),
    .group_last(entry_last),
    .eq_push(eq_push),
    .eq_push_data(eq_push_data),
    .eq_room(eq_room),
    .rs_write(engine_rs_write),
    .rs_write_root(engine_rs_root),
    .rs_write_bundle(engine_rs_bundle),
    .rs_write_y_max(engine_rs_y_max),
    .done(engine_done)
  );

  logic eq_head_valid;
  logic [15:0] eq_head;
  logic eq_pop;
  logic eq_empty;

  sdd_labeler_queue #(
    .WIDTH(16),
    .DEPTH(EQ_DEPTH),
    .PUSHES(PAIRS)
  ) u_eq_queue (
    .clk(gated_clk),
    .rst_n(rst_n),
    .push(eq_push),
    .push_data(eq_push_data),
    .room(eq_room),
    .head_valid(eq_head_valid),
    .head_data(eq_head),
    .pop(eq_pop),
    .empty(eq_empty)
  );


  // ---------------------------------------------------------------------
  // Tile state. The next tile's groups are held off from the arrival of a
  // tile's last group until its summary beat is out of the trailer.
  logic closing;
  logic trailer_start;
  logic trailer_active;
  logic trailer_waiting;
  logic set;
  logic [15:0] number;
  logic fallback;
  logic [15:0] next_number;
  logic next_fallback;
  logic summary_taken;
  logic eq_write_pending;
  logic rs_write_pending;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_open <= 1'b0;
      closing <= 1'b0;
      trailer_waiting <= 1'b0;
      set <= 1'b0;
      number <= '0;
      fallback <= 1'b0;
      next_number <= '0;
      next_fallback <= 1'b0;
    end else begin
      // The next tile's number may come while this tile's trailer runs, so it
      // takes effect with the tile's first group
      if (tile_begin) begin
        next_number <= tile_number;
        next_fallback <= tile_fallback;
      end
      if (class_valid && class_tag.pass == PASS_FINAL && class_tag.y == 6'd0 && class_tag.group == '0) begin
        number <= tile_begin ? tile_number : next_number;
        fallback <= tile_begin ? tile_fallback : next_fallback;
      end
      if (tile_begin || (class_valid && class_tag.pass == PASS_FINAL)) begin
        tile_open <= 1'b1;
      end else if (summary_taken) begin
        tile_open <= 1'b0;
      end
      if (class_valid && class_tag.pass == PASS_FINAL && class_tag.pass_last) begin
        closing <= 1'b1;
      end else if (summary_taken) begin
        closing <= 1'b0;
      end
      if (engine_done) begin
        trailer_waiting <= 1'b1;
      end else if (trailer_start) begin
        trailer_waiting <= 1'b0;
      end
      if (summary_taken) begin
        set <= !set;
      end
    end
  end

  assign allow = !((closing || (class_valid && class_tag.pass == PASS_FINAL && class_tag.pass_last)) && !summary_taken);
  assign trailer_start = trailer_waiting && eq_empty && !eq_write_pending && !rs_write_pending;

  // ---------------------------------------------------------------------
  // Memory requests, registered in front of the memories
  logic trailer_eq_issue;
  logic trailer_eq_write;
  logic [7:0] trailer_eq_address;
  logic [7:0] trailer_eq_data;
  logic trailer_rs_issue;
  logic [7:0] trailer_rs_address;
  logic [15:0] eq_read_data [2];
  logic [47:0] rs_read_data [4];
  logic [7:0] eq_read_selected;
  logic [47:0] rs_read_low;
  logic [16:0] rs_read_high;

  logic [1:0] eq_enable;
  logic eq_write;
  logic [7:0] eq_address;
  logic [7:0] eq_write_label;
  logic [3:0] rs_enable;
  logic rs_write;
  logic [7:0] rs_address;
  logic [47:0] rs_write_low;
  logic [16:0] rs_write_high;
  region_record_t engine_record;

  assign eq_pop = eq_head_valid && !trailer_active;
  assign engine_record = make_record(engine_rs_bundle, engine_rs_y_max);
  assign eq_write_pending = eq_enable != '0 && eq_write;
  assign rs_write_pending = rs_enable != '0 && rs_write;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      eq_enable <= '0;
      rs_enable <= '0;
      eq_write <= 1'b0;
      rs_write <= 1'b0;
    end else begin
      if (trailer_active) begin
        eq_enable <= set ? {trailer_eq_issue, 1'b0} : {1'b0, trailer_eq_issue};
        eq_write <= trailer_eq_write;
        rs_enable <= set ? {{2{trailer_rs_issue}}, 2'b00} : {2'b00, {2{trailer_rs_issue}}};
        rs_write <= 1'b0;
      end else begin
        eq_enable <= set ? {eq_pop, 1'b0} : {1'b0, eq_pop};
        eq_write <= 1'b1;
        rs_enable <= set ? {{2{engine_rs_write}}, 2'b00} : {2'b00, {2{engine_rs_write}}};
        rs_write <= 1'b1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (trailer_active) begin
      eq_address <= trailer_eq_address;
      eq_write_label <= trailer_eq_data;
      rs_address <= trailer_rs_address;
    end else begin
      eq_address <= eq_head[15:8];
      eq_write_label <= eq_head[7:0];
      rs_address <= engine_rs_root;
      rs_write_low <= engine_record.record[47:0];
      rs_write_high <= {engine_record.strong_flag, engine_record.record[63:48]};
    end
  end

  for (genvar t = 0; t < 2; t++) begin : g_eq
    sdd_sram_256x16 u_eq (
      .clk(gated_clk),
      .enable(eq_enable[t]),
      .write(eq_write),
      .address(eq_address),
      .write_data({8'd0, eq_write_label}),
      .read_data(eq_read_data[t])
    );
  end

  for (genvar b = 0; b < 4; b++) begin : g_rs
    sdd_sram_256x48 u_rs (
      .clk(gated_clk),
      .enable(rs_enable[b]),
      .write(rs_write),
      .address(rs_address),
      .write_data(b % 2 == 0 ? rs_write_low : {31'd0, rs_write_high}),
      .read_data(rs_read_data[b])
    );
  end

  // Read data of the tile's set
  assign eq_read_selected = set ? eq_read_data[1][7:0] : eq_read_data[0][7:0];
  assign rs_read_low = set ? rs_read_data[2] : rs_read_data[0];
  assign rs_read_high = set ? rs_read_data[3][16:0] : rs_read_data[1][16:0];

  // ---------------------------------------------------------------------
  // Trailer
  logic trailer_beat_valid;
  logic trailer_beat_ready;
  logic [63:0] trailer_beat_data;
  logic trailer_beat_last;
  logic trailer_busy;

  assign trailer_active = trailer_busy;

  sdd_labeler_trailer u_trailer (
    .clk(gated_clk),
    .rst_n(rst_n),
    .start(trailer_start),
    .label_count(label_count),
    .overflow(overflow),
    .fallback(fallback),
    .tile_number(number),
    .link_set(eq_pop),
    .link_label(eq_head[15:8]),
    .eq_issue(trailer_eq_issue),
    .eq_write(trailer_eq_write),
    .eq_address(trailer_eq_address),
    .eq_data(trailer_eq_data),
    .eq_read_data(eq_read_selected),
    .rs_issue(trailer_rs_issue),
    .rs_address(trailer_rs_address),
    .rs_read_low(rs_read_low),
    .rs_read_high(rs_read_high),
    .beat_valid(trailer_beat_valid),
    .beat_ready(trailer_beat_ready),
    .beat_data(trailer_beat_data),
    .beat_last(trailer_beat_last),
    .active(trailer_busy)
  );

  // ---------------------------------------------------------------------
  // Output register: label beats first, so that a tile's last label beat
  // leaves before its trailer
  logic out_free;

  assign out_free = !out_valid || out_ready;
  assign beat_ready = out_free;
  assign trailer_beat_ready = out_free && !beat_valid;
  assign summary_taken = trailer_beat_valid && trailer_beat_ready && trailer_beat_last;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= beat_valid || trailer_beat_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (out_free && beat_valid) begin
      out_data <= beat_data;
      out_user <= 1'b0;
      out_last <= 1'b0;
    end else if (out_free && trailer_beat_valid) begin
      out_data <= trailer_beat_data;
      out_user <= 1'b1;
      out_last <= trailer_beat_last;
    end
  end

  assign busy = tile_open || out_valid;

endmodule
