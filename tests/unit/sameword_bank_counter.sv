`timescale 1ns / 1ps

module sameword_bank_counter (
  input  logic             clock,
  input  logic             enable,
  input  logic             add_valid,
  input  logic             add_retire,
  input  logic [8:0]       add_address,
  input  logic [2:0]       forward_select,
  output logic [31:0]      votes,
  output logic [31:0]      retires,
  output logic [2:0][31:0] vote_pairs,      // index k: distance k + 1
  output logic [2:0][31:0] retire_pairs,
  output logic [31:0]      disagreements
);

  // ADD STAGE HISTORY
  // One entry per core cycle, entry 0 one cycle ahead. The bank clock only stops when every stage
  // is empty, so core cycles and bank pipeline cycles agree wherever a pair can form.
  logic [2:0]      older_valid = '0;
  logic [2:0]      older_retire = '0;
  logic [2:0][8:0] older_address = '0;

  initial begin
    votes = '0;
    retires = '0;
    vote_pairs = '0;
    retire_pairs = '0;
    disagreements = '0;
  end

  // COUNT
  always @(negedge clock) begin
    if (enable) begin
      if ($isunknown(add_valid) || add_valid && ($isunknown({add_retire, add_address, forward_select}))) begin
        disagreements++;
        if (disagreements <= 5)
          $display("%m: unknown add stage at %0.1f ns", $realtime);
      end else if (add_valid) begin
        for (int k = 0; k < 3; k++) begin
          logic same;
          same = older_valid[k] && older_address[k] == add_address;
          if (forward_select[k] != same) begin
            disagreements++;
            if (disagreements <= 5)
              $display("%m: forward_select[%0d] is %b at %0.1f ns, the address %03h of the operation %0d cycles ahead %s",
                       k, forward_select[k], $realtime, older_address[k], k + 1, same ? "matches" : "differs");
          end
          if (forward_select[k]) begin
            if (add_retire || older_retire[k])
              retire_pairs[k]++;
            else
              vote_pairs[k]++;
          end
        end
        if (add_retire)
          retires++;
        else
          votes++;
      end
      older_valid = {older_valid[1:0], add_valid === 1'b1};
      older_retire = {older_retire[1:0], add_retire === 1'b1};
      older_address = {older_address[1:0], add_address};
    end
  end

endmodule
