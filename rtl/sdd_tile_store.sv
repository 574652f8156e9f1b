// Tile store: two sets of four tile buffers, capture registers and bank mux
//
// Word w of row r lives in bank w mod 4 at address 4r + w/4, so a read of
// one group touches LANES/4 adjacent banks of one set at one address. The
// loader writes one set while the sequencer reads the other. Every request
// is registered next to the macros, the wrappers capture the macro outputs,
// and one more register after the bank mux gives TB_READ_LATENCY = 4.
module sdd_tile_store
  import sdd_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  input  logic write_valid,
  input  logic write_set,
  input  logic [9:0] write_beat,
  input  logic [63:0] write_data,

  input  logic read_valid,
  input  logic read_set,
  input  pixel_tag_t read_tag,

  output logic pixel_valid,
  output pixel_tag_t pixel_tag,
  output logic [16*LANES-1:0] pixel_data
);

  localparam int WORDS = LANES / 4;
  localparam int SETS = 2;
  localparam int BANKS = 4;

  logic gated_clk;
  logic unit_active;

  logic [3:0] first_word;
  logic [7:0] read_address;

  logic bank_enable [SETS][BANKS];
  logic bank_write [SETS][BANKS];
  logic [7:0] set_address [SETS];
  logic [63:0] set_write_data [SETS];
  logic [63:0] bank_read_data [SETS][BANKS];

  logic [2:0] stage_valid;
  pixel_tag_t stage_tag [3];
  logic stage_set [3];
  logic [1:0] stage_bank [3];
  logic [16*LANES-1:0] pixel_next;

  // Read address of a group
  assign first_word = 4'(read_tag.group * WORDS);
  assign read_address = {read_tag.y, first_word[3:2]};

  // Unit clock gate
  // Open in reset, so that a simulation whose reset is low from time 0 still
  // clears the flops on a clock edge
  assign unit_active = ~rst_n | write_valid | read_valid | (|stage_valid) | pixel_valid;

  sdd_clock_gate u_unit_gate (
    .clk(clk),
    .enable(unit_active),
    .test_enable(test_enable),
    .gated_clk(gated_clk)
  );

  // Macro requests
  // Reads and writes never meet in one set, because the loader writes a set
  // only after the engine has finished with it.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int set = 0; set < SETS; set++) begin
        for (int bank = 0; bank < BANKS; bank++) begin
          bank_enable[set][bank] <= 1'b0;
          bank_write[set][bank] <= 1'b0;
        end
      end
    end else begin
      for (int set = 0; set < SETS; set++) begin
        for (int bank = 0; bank < BANKS; bank++) begin
          bank_enable[set][bank] <= 1'b0;
          bank_write[set][bank] <= 1'b0;
          if (write_valid && write_set == set[0] && write_beat[1:0] == bank[1:0]) begin
            bank_enable[set][bank] <= 1'b1;
            bank_write[set][bank] <= 1'b1;
          end
          for (int word = 0; word < WORDS; word++) begin
            if (read_valid && read_set == set[0] && first_word[1:0] + word[1:0] == bank[1:0]) begin
              bank_enable[set][bank] <= 1'b1;
              bank_write[set][bank] <= 1'b0;
            end
          end
        end
      end
    end
  end

  // One address and one write word serve the four banks of a set, because
  // a set takes either one read or one write a cycle.
  always_ff @(posedge gated_clk) begin
    for (int set = 0; set < SETS; set++) begin
      if (read_valid && read_set == set[0]) begin
        set_address[set] <= read_address;
      end else if (write_valid && write_set == set[0]) begin
        set_address[set] <= {write_beat[9:4], write_beat[3:2]};
      end
      if (write_valid && write_set == set[0]) begin
        set_write_data[set] <= write_data;
      end
    end
  end

  // Tile buffers
  sdd_sram_256x64 u_tb_a0 (
    .clk(clk),
    .enable(bank_enable[0][0]),
    .write(bank_write[0][0]),
    .address(set_address[0]),
    .write_data(set_write_data[0]),
    .read_data(bank_read_data[0][0])
  );

  sdd_sram_256x64 u_tb_a1 (
    .clk(clk),
    .enable(bank_enable[0][1]),
    .write(bank_write[0][1]),
    .address(set_address[0]),
    .write_data(set_write_data[0]),
    .read_data(bank_read_data[0][1])
  );

  sdd_sram_256x64 u_tb_a2 (
    .clk(clk),
    .enable(bank_enable[0][2]),
    .write(bank_write[0][2]),
    .address(set_address[0]),
    .write_data(set_write_data[0]),
    .read_data(bank_read_data[0][2])
  );

  sdd_sram_256x64 u_tb_a3 (
    .clk(clk),
    .enable(bank_enable[0][3]),
    .write(bank_write[0][3]),
    .address(set_address[0]),
    .write_data(set_write_data[0]),
    .read_data(bank_read_data[0][3])
  );

  sdd_sram_256x64 u_tb_b0 (
    .clk(clk),
    .enable(bank_enable[1][0]),
    .write(bank_write[1][0]),
    .address(set_address[1]),
    .write_data(set_write_data[1]),
    .read_data(bank_read_data[1][0])
  );

  sdd_sram_256x64 u_tb_b1 (
    .clk(clk),
    .enable(bank_enable[1][1]),
    .write(bank_write[1][1]),
    .address(set_address[1]),
    .write_data(set_write_data[1]),
    .read_data(bank_read_data[1][1])
  );

  sdd_sram_256x64 u_tb_b2 (
    .clk(clk),
    .enable(bank_enable[1][2]),
    .write(bank_write[1][2]),
    .address(set_address[1]),
    .write_data(set_write_data[1]),
    .read_data(bank_read_data[1][2])
  );

  sdd_sram_256x64 u_tb_b3 (
    .clk(clk),
    .enable(bank_enable[1][3]),
    .write(bank_write[1][3]),
    .address(set_address[1]),
    .write_data(set_write_data[1]),
    .read_data(bank_read_data[1][3])
  );

  // Read pipeline
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      pixel_valid <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[1:0], read_valid};
      pixel_valid <= stage_valid[2];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (read_valid) begin
      stage_tag[0] <= read_tag;
    end
    if (stage_valid[0]) begin
      stage_tag[1] <= stage_tag[0];
    end
    if (stage_valid[1]) begin
      stage_tag[2] <= stage_tag[1];
    end
    if (stage_valid[2]) begin
      pixel_tag <= stage_tag[2];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (read_valid) begin
      stage_set[0] <= read_set;
      stage_bank[0] <= first_word[1:0];
    end
    if (stage_valid[0]) begin
      stage_set[1] <= stage_set[0];
      stage_bank[1] <= stage_bank[0];
    end
    if (stage_valid[1]) begin
      stage_set[2] <= stage_set[1];
      stage_bank[2] <= stage_bank[1];
    end
  end

  // Bank mux
  always_comb begin
    pixel_next = '0;
    for (int word = 0; word < WORDS; word++) begin
      for (int set = 0; set < SETS; set++) begin
        for (int bank = 0; bank < BANKS; bank++) begin
          if (stage_set[2] == set[0] && stage_bank[2] + word[1:0] == bank[1:0]) begin
            pixel_next[64*word +: 64] = bank_read_data[set][bank];
          end
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (stage_valid[2]) begin
      pixel_data <= pixel_next;
    end
  end

endmodule
