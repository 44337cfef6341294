`timescale 1ps / 1ps

module trk_mem_tb;

  logic clk = 1'b0;
  int   errors;

  always #470 clk = !clk;

  task automatic fail(input string text);
    errors++;
    $display("ERROR %0t: %s", $time, text);
  endtask

  // REGISTER FILE
  logic        read_enable;
  logic [5:0]  read_address;
  logic [63:0] read_data;
  logic        write_enable;
  logic [5:0]  write_address;
  logic [63:0] write_data;
  logic [63:0] write_mask;

  trk_mem_rf64 u_rf64 (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    (write_mask)
  );

  logic        wide_read_enable;
  logic [6:0]  wide_read_address;
  logic [63:0] wide_read_data;

  trk_mem_rf128 u_rf128 (
    .clk           (clk),
    .read_enable   (wide_read_enable),
    .read_address  (wide_read_address),
    .read_data     (wide_read_data),
    .write_enable  (write_enable),
    .write_address ({1'b1, write_address}),
    .write_data    (write_data),
    .write_mask    (write_mask)
  );

  // SINGLE PORT
  logic         enable;
  logic         write;
  logic [7:0]   address;
  logic [255:0] single_write_data;
  logic [127:0] narrow_read_data;
  logic [255:0] wide_single_read_data;

  trk_mem_sp128 u_sp128 (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (single_write_data[127:0]),
    .read_data  (narrow_read_data)
  );

  trk_mem_sp256 u_sp256 (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (single_write_data),
    .read_data  (wide_single_read_data)
  );

  task automatic cycle();
    @(posedge clk);
    #100;
  endtask

  initial begin
    read_enable = 1'b0;
    wide_read_enable = 1'b0;
    write_enable = 1'b0;
    enable = 1'b0;
    write = 1'b0;
    #100;

    // masked writes keep the other bits
    write_enable = 1'b1;
    write_address = 6'd5;
    write_data = 64'h1111_2222_3333_4444;
    write_mask = '1;
    cycle();
    write_data = 64'hAAAA_BBBB_CCCC_DDDD;
    write_mask = 64'h0000_FFFF_0000_0000;
    cycle();
    write_enable = 1'b0;
    read_enable = 1'b1;
    read_address = 6'd5;
    wide_read_enable = 1'b1;
    wide_read_address = 7'd69;
    cycle();
    if (read_data !== 64'h1111_BBBB_3333_4444) begin
      fail($sformatf("64x64 masked write read back as %h", read_data));
    end
    if (wide_read_data !== 64'h1111_BBBB_3333_4444) begin
      fail($sformatf("128x64 masked write read back as %h", wide_read_data));
    end

    // read data hold until the next read
    read_enable = 1'b0;
    read_address = 6'd6;
    cycle();
    if (read_data !== 64'h1111_BBBB_3333_4444) begin
      fail("64x64 read data did not hold");
    end

    // a read and a write of one word at one edge give x
    read_enable = 1'b1;
    read_address = 6'd5;
    write_enable = 1'b1;
    write_mask = 64'h1;
    cycle();
    if (read_data !== {64{1'bx}}) begin
      fail($sformatf("64x64 collision read %h", read_data));
    end
    write_enable = 1'b0;
    cycle();
    if (read_data !== 64'h1111_BBBB_3333_4445) begin
      fail($sformatf("64x64 read after the collision gave %h", read_data));
    end
    read_enable = 1'b0;
    wide_read_enable = 1'b0;

    // single port: the whole word is written and the read data are lost
    enable = 1'b1;
    write = 1'b1;
    address = 8'd200;
    single_write_data = {4{64'h0123_4567_89AB_CDEF}};
    cycle();
    if (narrow_read_data !== {128{1'bx}} || wide_single_read_data !== {256{1'bx}}) begin
      fail("single-port read data after a write are not x");
    end
    single_write_data = {4{64'h0F0F_0000_0000_0000}};
    cycle();
    write = 1'b0;
    cycle();
    if (narrow_read_data !== {2{64'h0F0F_0000_0000_0000}} || wide_single_read_data !== {4{64'h0F0F_0000_0000_0000}}) begin
      fail($sformatf("single-port word read back as %h", narrow_read_data));
    end
    enable = 1'b0;
    cycle();
    if (narrow_read_data !== {2{64'h0F0F_0000_0000_0000}}) begin
      fail("single-port read data did not hold");
    end

    if (errors == 0) begin
      $display("PASS trk_mem_tb");
    end else begin
      $error("FAIL trk_mem_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
