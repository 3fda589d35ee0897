// Bank, word and half of one exposure group. Block q of five rows takes slots
// 13q to 13q + 12 of every bank, slot g holding the group g of the block's one
// row that maps to the bank. Row 195 alone fills block 39, and its groups take
// slots 507 + g div 5 so that every bank stays within 510 slots.
module exposure_address (
  input  logic [5:0] quotient,
  input  logic [2:0] remainder,
  input  logic [3:0] group,
  output logic [2:0] bank,
  output logic [7:0] word,
  output logic       half
);

  logic [4:0] bank_sum;
  logic [8:0] slot;
  logic [8:0] block_slot;
  logic [1:0] last_block_slot;

  // bank = (row + group) mod 5
  assign bank_sum = {2'b00, remainder} + {1'b0, group};

  always_comb begin
    if (bank_sum >= 5'd15) begin
      bank = 3'(bank_sum - 5'd15);
    end
    else if (bank_sum >= 5'd10) begin
      bank = 3'(bank_sum - 5'd10);
    end
    else if (bank_sum >= 5'd5) begin
      bank = 3'(bank_sum - 5'd5);
    end
    else begin
      bank = bank_sum[2:0];
    end
  end

  // slot within the bank
  assign block_slot = {quotient, 3'b000} + {1'b0, quotient, 2'b00} + {3'b000, quotient} + {5'b00000, group};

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

  assign slot = (quotient == 6'd39) ? 9'd507 + {7'd0, last_block_slot} : block_slot;
  assign word = slot[8:1];
  assign half = slot[0];

endmodule
