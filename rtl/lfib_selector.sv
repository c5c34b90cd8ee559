// Selector bits of every protection group, in flip-flops with two lookup read ports.
module lfib_selector #(
  parameter int NUM_GROUPS = 1024
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // LOOKUP READ PORTS
  input  logic [4:0]  read0_word,
  output logic [31:0] read0_data,
  input  logic [4:0]  read1_word,
  output logic [31:0] read1_data,

  // REGISTER READ PORT
  input  logic [31:0] register_select,   // one-hot word select
  output logic [31:0] register_data,

  // WALKER WRITE
  input  logic        walker_write,
  input  logic [31:0] walker_word_select,   // one-hot, group[9:5]
  input  logic [31:0] walker_bit_select,    // one-hot, group[4:0]
  input  logic        walker_value,

  // GROUP COMMIT WRITE
  input  logic        commit_write,
  input  logic [31:0] commit_word_select,
  input  logic [31:0] commit_bit_select,
  input  logic        commit_value
);

  localparam int NUM_WORDS = (NUM_GROUPS + 31) / 32;

  logic [31:0] words [32];

  // CLEAR
  // The words are cleared a cycle behind rst_n, from a register, which keeps the input delay of
  // rst_n off the 32 word clock gates and the 1,024 bits. No port reads a selector in that cycle.
  logic clear;

  always_ff @(posedge clk) begin
    clear <= ~rst_n;
  end

  // STORAGE
  for (genvar word = 0; word < 32; word++) begin : g_word
    if (word < NUM_WORDS) begin : g_used
      logic        walker_hit;
      logic        commit_hit;
      logic        enable;
      logic        word_clk;
      logic [31:0] stored;
      logic [31:0] next_word;

      assign walker_hit = walker_write & walker_word_select[word];
      assign commit_hit = commit_write & commit_word_select[word];
      assign enable     = walker_hit | commit_hit | clear;

      // A commit is applied after the walker, so it wins on the same bit.
      always_comb begin
        for (int position = 0; position < 32; position++) begin
          if (commit_hit & commit_bit_select[position]) begin
            next_word[position] = commit_value;
          end else if (walker_hit & walker_bit_select[position]) begin
            next_word[position] = walker_value;
          end else begin
            next_word[position] = stored[position];
          end
        end
      end

      lfib_clock_gate u_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      always_ff @(posedge word_clk) begin
        if (clear) begin
          stored <= 32'd0;
        end else begin
          stored <= next_word;
        end
      end

      assign words[word] = stored;
    end else begin : g_unused
      assign words[word] = 32'd0;
    end
  end

  // READ PORTS
  assign read0_data    = words[read0_word];
  assign read1_data    = words[read1_word];

  // The register port is an AND-OR mux on a one-hot select from flops, so the
  // select fans out evenly over the array.
  always_comb begin
    register_data = 32'd0;
    for (int word = 0; word < 32; word++) begin
      register_data = register_data | (words[word] & {32{register_select[word]}});
    end
  end

endmodule
