// Top netlist from an unknown start: control outputs known from reset on
`timescale 1ns/1ps

module halfbeak_mtp_reset_x_tb;
  localparam real CORE_HALF_PERIOD = 4.158;
  localparam real REGISTER_HALF_PERIOD = 25.0;

  logic clk = 0;
  logic reg_clk = 0;
  logic rst_n = 0;
  logic reg_rst_n = 0;
  logic link_bcr = 0;
  logic reg_req = 0;
  logic [15:0] reg_addr = '0;
  logic checking = 0;
  int unknown_cycles = 0;
  int words = 0;
  int acks = 0;

  wire cand_valid;
  wire cand_first;
  wire [127:0] cand_data;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [16:0] scan_out;

  halfbeak_mtp u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .link_inner_valid(1'b0),
    .link_inner_data('0),
    .link_middle_valid(1'b0),
    .link_middle_data('0),
    .link_outer_valid(1'b0),
    .link_outer_data('0),
    .link_bcr(link_bcr),
    .cand_valid(cand_valid),
    .cand_first(cand_first),
    .cand_data(cand_data),
    .reg_req(reg_req),
    .reg_write(1'b0),
    .reg_addr(reg_addr),
    .reg_wdata('0),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  always #(CORE_HALF_PERIOD) clk = ~clk;
  always #(REGISTER_HALF_PERIOD) reg_clk = ~reg_clk;

  always @(negedge clk)
    if (checking) begin
      if ($isunknown({cand_valid, cand_first})) begin
        if (unknown_cycles == 0)
          $display("%t: cand_valid %b cand_first %b", $time, cand_valid, cand_first);
        unknown_cycles++;
      end
      if (cand_valid === 1'b1)
        words++;
    end

  always @(negedge reg_clk)
    if (checking) begin
      if ($isunknown(reg_ack)) begin
        if (unknown_cycles == 0)
          $display("%t: reg_ack %b", $time, reg_ack);
        unknown_cycles++;
      end
      if (reg_ack === 1'b1) begin
        acks++;
        reg_req <= 0;
      end
    end

  // both resets at their minimum length, checked from their middle on
  initial begin
    repeat (8) @(negedge clk);
    checking = 1;
    repeat (16) @(negedge clk);
    rst_n = 1;

    // empty crossings after a bunch-counter reset
    repeat (8) @(negedge clk);
    link_bcr = 1;
    @(negedge clk);
    link_bcr = 0;
  end

  initial begin
    repeat (2) @(negedge reg_clk);
    reg_rst_n = 1;

    // a read of STATUS
    repeat (6) @(negedge reg_clk);
    reg_addr = 16'h0100;
    reg_req = 1;
    repeat (40) @(negedge reg_clk);

    $display("control outputs unknown in %0d cycles, %0d candidate words, %0d acknowledges",
             unknown_cycles, words, acks);
    if (unknown_cycles != 0)
      $error("a top control output is unknown after reset");
    if (words == 0 || acks != 1)
      $error("no candidate words or not one acknowledge");
    $finish;
  end
endmodule
