// Header bit window

module bsd_tables_bits (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        word_valid,
  output logic        word_pop,
  input  logic [31:0] word_data,
  input  logic        word_last,
  input  logic [2:0]  word_bytes,
  input  logic [3:0]  word_stream,

  output logic [29:0] view,
  output logic [6:0]  avail,
  output logic        at_end,
  output logic [3:0]  stream,
  output logic        empty,
  output logic        loaded,
  input  logic [4:0]  take,
  input  logic        flush
);

  logic [31:0] first_word;
  logic [31:0] second_word;
  logic [5:0]  first_count;
  logic [5:0]  second_count;
  logic [4:0]  position;
  logic        end_seen;
  logic        discard;

  logic [5:0]  next_position;
  logic        step_word;
  logic [31:0] shifted_first;
  logic [5:0]  shifted_first_count;
  logic [5:0]  shifted_second_count;
  logic        load;
  logic [5:0]  load_count;

  // present the next 30 bits
  assign view   = 30'(({first_word, second_word} << position) >> 34);
  assign avail  = 7'(first_count) + 7'(second_count) - 7'(position);
  assign at_end = end_seen;
  assign empty  = (first_count == 6'd0) && !discard;
  assign loaded = (first_count != 6'd0);

  // consume bits and step to the second word
  assign next_position        = 6'(position) + 6'(take);
  assign step_word                = next_position[5];
  assign shifted_first        = step_word ? second_word : first_word;
  assign shifted_first_count  = step_word ? second_count : first_count;
  assign shifted_second_count = step_word ? 6'd0 : second_count;

  // refill one word a cycle, never past the end of a header
  assign load       = word_valid && !end_seen && !flush && (shifted_first_count == 6'd0 || shifted_second_count == 6'd0);
  assign word_pop   = discard ? word_valid : load;
  assign load_count = {word_bytes, 3'b000};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_word   <= 32'd0;
      second_word  <= 32'd0;
      first_count  <= 6'd0;
      second_count <= 6'd0;
      position     <= 5'd0;
      end_seen     <= 1'b0;
      discard      <= 1'b0;
      stream       <= 4'd0;
    end else if (discard) begin
      if (word_valid && word_last) begin
        discard <= 1'b0;
      end
    end else if (flush) begin
      first_count  <= 6'd0;
      second_count <= 6'd0;
      position     <= 5'd0;
      end_seen     <= 1'b0;
      discard      <= !end_seen;
    end else begin
      position     <= next_position[4:0];
      first_word   <= shifted_first;
      first_count  <= shifted_first_count;
      second_count <= shifted_second_count;
      if (load && shifted_first_count == 6'd0) begin
        first_word  <= word_data;
        first_count <= load_count;
      end else if (load) begin
        second_word  <= word_data;
        second_count <= load_count;
      end
      if (load) begin
        end_seen <= word_last;
        stream   <= word_stream;
      end
    end
  end

endmodule
