// SRAM macro model with planted faults

`timescale 1ns/1ps

// The kit's own Verilog model ORs the write data into the old word, which
// fails March C- on a good macro, so this one replaces the word.
module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [31:0] memory [0:255];

  string path;
  string selected;

  // Stuck-at fault: bit stuck_bit of word stuck_word keeps stuck_value
  bit stuck;
  int stuck_word = 0;
  int stuck_bit = 0;
  int stuck_value = 0;

  // Idempotent coupling fault: a write that takes the aggressor bit to
  // coupling_rise sets the victim bit to victim_value
  bit coupled;
  int aggressor_word = 0;
  int aggressor_bit = 0;
  int coupling_rise = 1;
  int victim_word = 0;
  int victim_bit = 0;
  int victim_value = 0;

  // Address fault: every access to alias_word reaches alias_target instead
  bit aliased;
  int alias_word = 0;
  int alias_target = 0;

  // Select the faulty instances by a part of their path
  initial begin
    path = $sformatf("%m");
    stuck = $value$plusargs("stuck_sram=%s", selected) && contains(path, selected);
    coupled = $value$plusargs("coupling_sram=%s", selected) && contains(path, selected);
    aliased = $value$plusargs("alias_sram=%s", selected) && contains(path, selected);
    void'($value$plusargs("stuck_word=%d", stuck_word));
    void'($value$plusargs("stuck_bit=%d", stuck_bit));
    void'($value$plusargs("stuck_value=%d", stuck_value));
    void'($value$plusargs("aggressor_word=%d", aggressor_word));
    void'($value$plusargs("aggressor_bit=%d", aggressor_bit));
    void'($value$plusargs("coupling_rise=%d", coupling_rise));
    void'($value$plusargs("victim_word=%d", victim_word));
    void'($value$plusargs("victim_bit=%d", victim_bit));
    void'($value$plusargs("victim_value=%d", victim_value));
    void'($value$plusargs("alias_word=%d", alias_word));
    void'($value$plusargs("alias_target=%d", alias_target));
    if (stuck)
      $display("SRAM FAULT: %s word %0d bit %0d stuck at %0d", path, stuck_word, stuck_bit, stuck_value);
    if (coupled)
      $display("SRAM FAULT: %s a %s of word %0d bit %0d sets word %0d bit %0d to %0d", path,
               coupling_rise ? "rise" : "fall", aggressor_word, aggressor_bit, victim_word, victim_bit, victim_value);
    if (aliased)
      $display("SRAM FAULT: %s word %0d reaches word %0d", path, alias_word, alias_target);
  end

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // Apply the stuck bit to a word on its way in or out
  function automatic logic [31:0] stuck_word_value(logic [7:0] address, logic [31:0] data);
    logic [31:0] word;
    word = data;
    if (stuck && address == stuck_word[7:0])
      word[stuck_bit] = stuck_value[0];
    return word;
  endfunction

  // Access the array
  logic [7:0] address;
  logic [31:0] written;

  always @(posedge clk) begin
    if (ce_in) begin
      address = (aliased && addr_in == alias_word[7:0]) ? alias_target[7:0] : addr_in;
      if (we_in) begin
        written = stuck_word_value(address, wd_in);
        memory[address] <= written;
        if (coupled && address == aggressor_word[7:0] && memory[address][aggressor_bit] != written[aggressor_bit]
            && written[aggressor_bit] == coupling_rise[0])
          memory[victim_word[7:0]][victim_bit] <= victim_value[0];
      end
      rd_out <= stuck_word_value(address, memory[address]);
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
