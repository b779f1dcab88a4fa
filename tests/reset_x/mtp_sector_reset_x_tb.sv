// Sector netlist from an unknown start: control outputs known from reset on
`timescale 1ns/1ps

module mtp_sector_reset_x_tb;
  localparam real HALF_PERIOD = 4.158;

  logic clk = 0;
  logic rst_n = 0;
  logic trip_slot = 0;
  logic trip_valid = 0;
  logic [13:0] trip_tag = '0;
  logic cfg_req = 0;
  logic cfg_write = 0;
  logic [11:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic checking = 0;
  int unknown_cycles = 0;
  int acks = 0;

  wire cand_slot;
  wire cand_valid;
  wire [63:0] cand_data;
  wire cfg_ack;
  wire [31:0] cfg_rdata;
  wire [3:0] scan_out;

  mtp_sector u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .trip_slot(trip_slot),
    .trip_valid(trip_valid),
    .trip_tag(trip_tag),
    .trip_inner('0),
    .trip_middle('0),
    .trip_outer('0),
    .cand_slot(cand_slot),
    .cand_valid(cand_valid),
    .cand_data(cand_data),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  always #(HALF_PERIOD) clk = ~clk;

  always @(negedge clk)
    if (checking) begin
      if ($isunknown({cand_slot, cand_valid, cfg_ack})) begin
        if (unknown_cycles == 0)
          $display("%t: cand_slot %b cand_valid %b cfg_ack %b", $time, cand_slot, cand_valid, cfg_ack);
        unknown_cycles++;
      end
      if (cfg_ack === 1'b1)
        acks++;
    end

  // reset of the minimum length, released on a falling edge as the top does
  initial begin
    repeat (8) @(negedge clk);
    checking = 1;
    repeat (16) @(negedge clk);
    rst_n = 1;

    // empty slots, then a read of CHORD
    repeat (4) @(negedge clk);
    trip_slot = 1;
    repeat (24) begin
      @(negedge clk);
      trip_tag = trip_tag + 1;
    end
    cfg_addr = 12'h800;
    cfg_req = 1;
    @(negedge clk);
    cfg_req = 0;
    repeat (24) @(negedge clk);

    $display("control outputs unknown in %0d cycles, %0d acknowledges", unknown_cycles, acks);
    if (unknown_cycles != 0)
      $error("a sector control output is unknown after reset");
    if (acks != 1)
      $error("the CHORD read gave %0d acknowledges", acks);
    $finish;
  end
endmodule
