// Grid word of a slot to SRAM and row
module clic_grid_address (
  input  logic       slot,
  input  logic [8:0] word,
  output logic [1:0] sram,
  output logic [7:0] row
);

  // Slot 1 starts at linear address 384, in the upper half of SRAM 1,
  // so its rows are the word index with bit 7 inverted.
  always_comb begin
    if (!slot) begin
      sram = word[8] ? 2'd1 : 2'd0;
      row = word[7:0];
    end else begin
      sram = (word[8] | word[7]) ? 2'd2 : 2'd1;
      row = {~word[7], word[6:0]};
    end
  end

endmodule
