// One chunk column: the bank 0 and bank 1 data macros and the read data bank mux
module pb_data_column (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              write_go,
  input  logic [1:0]        write_valid,
  input  logic [1:0][8:0]   write_cell,
  input  logic [1:0][127:0] write_data,
  input  logic              read_valid,
  input  logic [8:0]        read_cell,
  output logic              write_stall,
  output logic              read_grant,
  output logic [127:0]      read_data,
  output logic              read_data_valid
);

  logic [1:0]        bank_stall;
  logic [1:0]        bank_grant;
  logic [1:0][127:0] bank_read_data;
  logic              read_bank;

  // Banks
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic [1:0]      bank_write_valid;
    logic [1:0][7:0] bank_write_row;

    for (genvar part = 0; part < 2; part++) begin : g_part
      assign bank_write_valid[part] = write_valid[part] && (write_cell[part][8] == 1'(bank));
      assign bank_write_row[part] = write_cell[part][7:0];
    end

    pb_data_bank u_bank (
      .clk        (clk),
      .reset      (reset),
      .scan_en    (scan_en),
      .write_go   (write_go),
      .write_valid(bank_write_valid),
      .write_row  (bank_write_row),
      .write_data (write_data),
      .read_valid (read_valid && (read_cell[8] == 1'(bank))),
      .read_row   (read_cell[7:0]),
      .write_stall(bank_stall[bank]),
      .read_grant (bank_grant[bank]),
      .read_data  (bank_read_data[bank])
    );
  end

  assign write_stall = bank_stall != 2'b00;
  assign read_grant = bank_grant != 2'b00;

  // Granted bank and read data
  always_ff @(posedge clk) begin
    if (reset) begin
      read_data_valid <= 1'b0;
      read_bank <= 1'b0;
    end else begin
      read_data_valid <= read_grant;
      if (read_grant) begin
        read_bank <= read_cell[8];
      end
    end
  end

  assign read_data = bank_read_data[read_bank];

endmodule
