// Bank, word and half of one exposure group. Block q of five rows takes slots
// 13q to 13q + 12 of every bank, slot g holding the group g of the block's one
// row that maps to the bank. Row 195 alone fills block 39, and its groups take
// slots 507 + g div 5 so that every bank stays within 510 slots. The caller
// gives 13q and whether the row is 195.
module exposure_address (
  input  logic [8:0] block_slot,
  input  logic       last_block,
  input  logic [2:0] remainder,
  input  logic [3:0] group,
  output logic [2:0] bank,
  output logic [7:0] word,
  output logic       half
);

  logic [4:0] bank_sum;
  logic [8:0] slot;
  logic [1:0] last_block_slot;

  // bank = (row + group) mod 5
  assign bank_sum = {2'b00, remainder} + {1'b0, group};

  always_comb begin
    case (bank_sum)
      5'd0, 5'd5, 5'd10, 5'd15: bank = 3'd0;
      5'd1, 5'd6, 5'd11, 5'd16: bank = 3'd1;
      5'd2, 5'd7, 5'd12: bank = 3'd2;
      5'd3, 5'd8, 5'd13: bank = 3'd3;
      default: bank = 3'd4;
    endcase
  end

  always_comb begin
    if (group >= 4'd10) begin
      last_block_slot = 2'd2;
    end
    else if (group >= 4'd5) begin
      last_block_slot = 2'd1;
    end
    else begin
      last_block_slot = 2'd0;
    end
  end

  assign slot = last_block ? 9'd507 + {7'd0, last_block_slot} : block_slot + {5'd0, group};
  assign word = slot[8:1];
  assign half = slot[0];

endmodule
