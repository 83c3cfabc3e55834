// Word placement in a bank

module slu_lane_placement (
  input  logic [6:0] size,
  input  logic [9:0] record,
  input  logic [3:0] word_group,
  output logic       macro,
  output logic [6:0] row
);

  // Select the macro by record, by bit 2 for one-word records
  assign macro = size[0] ? record[2] : record[0];

  // Concatenate record bits and the word's group of four for the padded length (one-hot size, bit n for 2**n words)
  assign row = ({7{size[0]}} & record[9:3])
             | ({7{size[1]}} & record[8:2])
             | ({7{size[2]}} & record[7:1])
             | ({7{size[3]}} & {record[6:1], word_group[0]})
             | ({7{size[4]}} & {record[5:1], word_group[1:0]})
             | ({7{size[5]}} & {record[4:1], word_group[2:0]})
             | ({7{size[6]}} & {record[3:1], word_group[3:0]});

endmodule
