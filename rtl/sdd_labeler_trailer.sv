// Labeler trailer: label map, region records and summary beat of a tile.
// The map phase takes one label every three cycles in a fixed pattern of EQ
// accesses (read the label, read its parent, write its final label), so that
// up to three labels are in flight and no read waits for another. The record
// phase reads the final labels again and fetches the record of each label that
// starts a new final label from RS. Beats go through a small queue, and a label
// is started only when its beat will find room, so the pattern never stops.
module sdd_labeler_trailer
  import sdd_pkg::*;
  import sdd_labeler_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic start,
  input  logic [7:0] label_count,
  input  logic overflow,
  input  logic fallback,
  input  logic [15:0] tile_number,

  // Labels with an EQ entry, marked as the entries are written
  input  logic link_set,
  input  logic [7:0] link_label,

  output logic eq_issue,
  output logic eq_write,
  output logic [7:0] eq_address,
  output logic [7:0] eq_data,
  input  logic [7:0] eq_read_data,

  output logic rs_issue,
  output logic [7:0] rs_address,
  input  logic [47:0] rs_read_low,
  input  logic [16:0] rs_read_high,

  output logic beat_valid,
  input  logic beat_ready,
  output logic [63:0] beat_data,
  output logic beat_last,

  output logic active
);

  // Cycles from an issue here to its read data, one for the request register
  // in front of the memories and two in the memory wrapper
  localparam int READ_DELAY = 3;

  logic [255:0] linked;

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_MAP,
    PHASE_RECORDS,
    PHASE_SUMMARY
  } phase_t;

  phase_t phase;

  // Beat queue
  localparam int QUEUE_DEPTH = 8;
  logic [63:0] queue_data [QUEUE_DEPTH];
  logic queue_last [QUEUE_DEPTH];
  logic [2:0] queue_head;
  logic [2:0] queue_tail;
  logic [3:0] queue_count;
  logic [3:0] reserved;
  logic queue_space;
  logic queue_push;
  logic [63:0] push_data;
  logic push_last;
  logic queue_pop;
  logic reserve;
  logic release_reservation;

  // ---------------------------------------------------------------------
  // Map phase: slots of three cycles
  logic [1:0] slot_phase;
  logic [8:0] next_label;
  logic [7:0] regions;
  logic [7:0] last_final;
  logic [63:0] map_beat;

  // Label started in this period, and those of the two periods before
  logic s0_valid;
  logic [7:0] s0_label;
  logic s0_linked;
  logic s1_valid;
  logic [7:0] s1_label;
  logic s1_linked;
  logic [7:0] s1_parent;
  logic s1_strong;
  logic s2_valid;
  logic [7:0] s2_label;
  logic s2_linked;
  logic [7:0] s2_parent;
  logic s2_strong;
  logic [7:0] s2_final;

  logic map_start;
  logic map_used;
  logic [7:0] final_label;
  logic map_done;

  // A label is started in the first cycle of a period. Labels above the
  // counter need no access and are taken as 0 in the same pattern.
  assign map_used = next_label[7:0] <= label_count && next_label != 9'd0;
  assign map_start = phase == PHASE_MAP && slot_phase == 2'd0 && next_label <= 9'd255
    && (next_label[2:0] != 3'd7 || queue_space);
  assign reserve = map_start && next_label[2:0] == 3'd7;
  assign map_done = phase == PHASE_MAP && next_label == 9'd256 && !s0_valid && !s1_valid && !s2_valid;

  // Final label of the label in the last slot, whose parent's final label
  // arrives in the second cycle of the period
  always_comb begin
    logic [7:0] parent_final;
    parent_final = s2_parent == s2_label - 8'd1 ? last_final : eq_read_data;
    if (!s2_valid || s2_label > label_count || s2_label == 8'd0) begin
      final_label = 8'd0;
    end else if (s2_linked) begin
      final_label = parent_final;
    end else if (s2_strong) begin
      final_label = regions + 8'd1;
    end else begin
      final_label = 8'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_phase <= '0;
      next_label <= '0;
      s0_valid <= 1'b0;
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      regions <= '0;
      last_final <= '0;
    end else begin
      if (start) begin
        slot_phase <= '0;
        next_label <= '0;
        regions <= '0;
      end else if (phase == PHASE_MAP) begin
        slot_phase <= slot_phase == 2'd2 ? 2'd0 : slot_phase + 2'd1;
        if (slot_phase == 2'd2) begin
          s1_valid <= s0_valid;
          s2_valid <= s1_valid;
          s0_valid <= 1'b0;
        end
        if (map_start) begin
          s0_valid <= 1'b1;
          next_label <= next_label + 9'd1;
        end
        // Final label in the second cycle of the period
        if (slot_phase == 2'd1 && s2_valid) begin
          last_final <= final_label;
          if (s2_strong && !s2_linked && s2_label != 8'd0 && s2_label <= label_count) begin
            regions <= regions + 8'd1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (map_start) begin
      s0_label <= next_label[7:0];
      s0_linked <= linked[next_label[7:0]] && map_used;
    end
    // Parent and strong flag of the label started READ_DELAY cycles ago
    if (phase == PHASE_MAP && slot_phase == 2'd0 && s1_valid) begin
      s1_parent <= eq_read_data;
      s1_strong <= rs_read_high[16];
    end
    if (phase == PHASE_MAP && slot_phase == 2'd2) begin
      s1_label <= s0_label;
      s1_linked <= s0_linked;
      s2_label <= s1_label;
      s2_linked <= s1_linked;
      s2_parent <= s1_parent;
      s2_strong <= s1_strong;
    end
    if (phase == PHASE_MAP && slot_phase == 2'd1 && s2_valid) begin
      s2_final <= final_label;
    end
  end

  // Map beats: every eighth final label completes one
  // The byte is chosen by a compare, not a variable part select, because the
  // mutant bench's reading of the RTL dropped the other bytes on such a write.
  always_ff @(posedge clk) begin
    if (phase == PHASE_MAP && slot_phase == 2'd1 && s2_valid) begin
      for (int k = 0; k < 8; k++) begin
        if (s2_label[2:0] == 3'(k)) begin
          map_beat[8 * k +: 8] <= final_label;
        end
      end
    end
  end

  logic map_push;
  assign map_push = phase == PHASE_MAP && slot_phase == 2'd2 && s2_valid && s2_label[2:0] == 3'd7;

  // ---------------------------------------------------------------------
  // Record phase
  logic [8:0] record_label;
  logic [7:0] reported;
  logic [READ_DELAY-1:0] eq_flight;
  logic [8*READ_DELAY-1:0] eq_flight_label;
  logic [READ_DELAY-1:0] rs_flight;
  logic record_issue;
  logic record_found;
  logic records_done;

  assign record_issue = phase == PHASE_RECORDS && record_label <= 9'(label_count) && record_label != 9'd0
    && queue_space;
  assign record_found = eq_flight[READ_DELAY-1] && eq_read_data == reported + 8'd1;
  assign records_done = phase == PHASE_RECORDS && (record_label > 9'(label_count) || record_label == 9'd0)
    && eq_flight == '0 && rs_flight == '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_label <= '0;
      reported <= '0;
      eq_flight <= '0;
      rs_flight <= '0;
    end else begin
      if (map_done) begin
        record_label <= 9'd1;
        reported <= '0;
      end else if (record_issue) begin
        record_label <= record_label + 9'd1;
      end
      if (record_found) begin
        reported <= reported + 8'd1;
      end
      eq_flight <= {eq_flight[READ_DELAY-2:0], record_issue};
      rs_flight <= {rs_flight[READ_DELAY-2:0], record_found};
    end
  end

  always_ff @(posedge clk) begin
    eq_flight_label <= {eq_flight_label[8*(READ_DELAY-1)-1:0], record_label[7:0]};
  end

  // A record read that finds no region gives its reservation back
  assign release_reservation = eq_flight[READ_DELAY-1] && !record_found;

  // ---------------------------------------------------------------------
  // Memory requests
  always_comb begin
    eq_issue = 1'b0;
    eq_write = 1'b0;
    eq_address = '0;
    eq_data = '0;
    rs_issue = 1'b0;
    rs_address = '0;
    if (phase == PHASE_MAP) begin
      case (slot_phase)
        2'd0: begin
          eq_issue = map_start && map_used && linked[next_label[7:0]];
          eq_address = next_label[7:0];
          rs_issue = map_start && map_used && !linked[next_label[7:0]];
          rs_address = next_label[7:0];
        end
        2'd1: begin
          eq_issue = s1_valid && s1_linked;
          eq_address = s1_parent;
        end
        default: begin
          eq_issue = s2_valid && s2_label != 8'd0 && s2_label <= label_count;
          eq_write = 1'b1;
          eq_address = s2_label;
          eq_data = s2_final;
        end
      endcase
    end else if (phase == PHASE_RECORDS) begin
      eq_issue = record_issue;
      eq_address = record_label[7:0];
      rs_issue = record_found;
      rs_address = eq_flight_label[8*READ_DELAY-1 -: 8];
    end
  end

  // ---------------------------------------------------------------------
  // Phases and linked labels
  logic summary_push;

  assign summary_push = phase == PHASE_SUMMARY && queue_space;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      linked <= '0;
    end else begin
      case (phase)
        PHASE_IDLE: begin
          if (start) begin
            phase <= PHASE_MAP;
          end
        end
        PHASE_MAP: begin
          if (map_done) begin
            phase <= PHASE_RECORDS;
          end
        end
        PHASE_RECORDS: begin
          if (records_done) begin
            phase <= PHASE_SUMMARY;
          end
        end
        default: begin
          if (summary_push) begin
            phase <= PHASE_IDLE;
          end
        end
      endcase
      if (map_done) begin
        linked <= '0;
      end else if (link_set) begin
        for (int k = 0; k < 256; k++) begin
          if (link_label == 8'(k)) begin
            linked[k] <= 1'b1;
          end
        end
      end
    end
  end

  assign active = phase != PHASE_IDLE || queue_count != '0;

  // ---------------------------------------------------------------------
  // Beat queue
  logic [63:0] record_word;

  assign record_word = {rs_read_high[15:0], rs_read_low};

  always_comb begin
    queue_push = 1'b0;
    push_data = '0;
    push_last = 1'b0;
    if (map_push) begin
      queue_push = 1'b1;
      push_data = map_beat;
    end else if (rs_flight[READ_DELAY-1]) begin
      queue_push = 1'b1;
      push_data = record_word;
    end else if (summary_push) begin
      queue_push = 1'b1;
      push_data = {32'd0, tile_number, 6'd0, fallback, overflow, regions};
      push_last = 1'b1;
    end
  end

  assign queue_space = queue_count + reserved < 4'(QUEUE_DEPTH);
  assign queue_pop = beat_valid && beat_ready;
  assign beat_valid = queue_count != '0;
  assign beat_data = queue_data[queue_head];
  assign beat_last = queue_last[queue_head];

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_data[queue_tail] <= push_data;
      queue_last[queue_tail] <= push_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      reserved <= '0;
    end else begin
      if (queue_push) begin
        queue_tail <= queue_tail + 3'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 3'd1;
      end
      queue_count <= queue_count + 4'(queue_push) - 4'(queue_pop);
      reserved <= reserved + 4'(reserve) + 4'(record_issue) - 4'(map_push) - 4'(rs_flight[READ_DELAY-1]) - 4'(release_reservation);
    end
  end

endmodule
