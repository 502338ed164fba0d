// AXI4-Lite master

module axil_master (
  input  logic        aclk,
  input  logic        rst_n,
  output logic        awvalid,
  input  logic        awready,
  output logic [7:0]  awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [7:0]  araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  import bench_pkg::*;

  bit   checking = 1'b0;
  int   samples_after_reset = 0;
  bit   write_taken_q = 1'b0;
  bit   read_taken_q = 1'b0;
  bit   write_open = 1'b0;
  bit   read_open = 1'b0;
  bit   b_waiting = 1'b0;
  int   write_waits = 0;
  bit   r_waiting = 1'b0;

  // outputs of the block just before a rising edge
  logic awready_s = 1'b0;
  logic wready_s = 1'b0;
  logic bvalid_s = 1'b0;
  logic [1:0] bresp_s = '0;
  logic arready_s = 1'b0;
  logic rvalid_s = 1'b0;
  logic [31:0] rdata_s = '0;
  logic [1:0] rresp_s = '0;

  initial begin
    awvalid = 1'b0;
    awaddr = '0;
    wvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    bready = 1'b1;
    arvalid = 1'b0;
    araddr = '0;
    rready = 1'b1;
  end

  // Drop every valid at once when the core reset is asserted
  always @(negedge rst_n) begin
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    write_open = 1'b0;
    read_open = 1'b0;
    write_taken_q = 1'b0;
    read_taken_q = 1'b0;
    b_waiting = 1'b0;
    r_waiting = 1'b0;
    write_waits = 0;
    samples_after_reset = 0;
  end

  // Sample before each rising edge
  always @(negedge aclk) begin
    #(axil_low_ns - SAMPLE_NS);
    if (!aclk && rst_n) begin
      awready_s = awready;
      wready_s = wready;
      bvalid_s = bvalid;
      bresp_s = bresp;
      arready_s = arready;
      rvalid_s = rvalid;
      rdata_s = rdata;
      rresp_s = rresp;
      check_rules();
    end
  end

  // Check the transfer rules of the register file for the coming edge
  function automatic void check_rules();
    bit write_taken;
    bit read_taken;
    bit settled;

    write_taken = awvalid && awready && wvalid && wready;
    read_taken = arvalid && arready;

    // The block may hold off the first cycles after a release.
    settled = samples_after_reset >= 4;
    write_waits = awvalid && wvalid && !bvalid && !write_taken ? write_waits + 1 : 0;
    if (samples_after_reset < 1000) begin
      samples_after_reset++;
    end

    if (checking) begin
      if ((awvalid && awready) != (wvalid && wready)) begin
        fail("address and data of a write were taken in different cycles");
      end
      if (write_taken && bvalid) begin
        fail("a write was taken while a B response was pending");
      end
      if (settled && write_waits > 1) begin
        fail("a write with address and data valid and no B response pending waited two cycles");
      end
      if (read_taken && rvalid) begin
        fail("a read was taken while an R response was pending");
      end
      if (settled && arvalid && !rvalid && !read_taken) begin
        fail("a read with no R response pending was not taken");
      end
      if (write_taken_q && !bvalid) begin
        fail("no B response in the cycle after a write was taken");
      end
      if (read_taken_q && !rvalid) begin
        fail("no R response in the cycle after a read was taken");
      end
      if (bvalid && !write_open) begin
        fail("B response without a write");
      end
      if (rvalid && !read_open) begin
        fail("R response without a read");
      end
      if (b_waiting && (!bvalid || bresp !== bresp_s)) begin
        fail("B response changed before it was taken");
      end
      if (r_waiting && (!rvalid || rdata !== rdata_s || rresp !== rresp_s)) begin
        fail("R response changed before it was taken");
      end
    end

    if (write_taken) begin
      write_open = 1'b1;
    end else if (bvalid && bready) begin
      write_open = 1'b0;
    end
    if (read_taken) begin
      read_open = 1'b1;
    end else if (rvalid && rready) begin
      read_open = 1'b0;
    end
    write_taken_q = write_taken;
    read_taken_q = read_taken;
    b_waiting = bvalid && !bready;
    r_waiting = rvalid && !rready;
  endfunction

  // Wait for the next rising edge and the drive point after it, or note a core reset
  task automatic step(inout bit aborted);
    if (!aborted) begin
      @(posedge aclk or negedge rst_n);
      if (rst_n) begin
        #(DRIVE_NS);
      end
      if (!rst_n) begin
        aborted = 1'b1;
      end
    end
  endtask

  // Write with address and data together, or one leading by some cycles
  task automatic write_ordered(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                               input int lead, input bit data_first, output logic [1:0] response,
                               output bit aborted);
    aborted = 1'b0;
    response = 2'bxx;
    step(aborted);
    if (aborted) return;

    awaddr = address;
    wdata = data;
    wstrb = strobe;
    awvalid = !data_first || lead == 0;
    wvalid = data_first || lead == 0;
    for (int i = 0; i < lead; i++) begin
      step(aborted);
      if (aborted) return;
      if (awready_s || wready_s) begin
        fail($sformatf("register file took half a write to 0x%02h", address));
      end
    end
    awvalid = 1'b1;
    wvalid = 1'b1;

    do begin
      step(aborted);
      if (aborted) return;
    end while (!(awready_s && wready_s));
    awvalid = 1'b0;
    wvalid = 1'b0;

    do begin
      step(aborted);
      if (aborted) return;
    end while (!(bvalid_s && bready));
    response = bresp_s;
  endtask

  task automatic write(input logic [7:0] address, input logic [31:0] data, output logic [1:0] response,
                       output bit aborted);
    write_ordered(address, data, 4'hF, 0, 1'b0, response, aborted);
  endtask

  task automatic read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response,
                      output bit aborted);
    aborted = 1'b0;
    data = 'x;
    response = 2'bxx;
    step(aborted);
    if (aborted) return;

    araddr = address;
    arvalid = 1'b1;
    do begin
      step(aborted);
      if (aborted) return;
    end while (!arready_s);
    arvalid = 1'b0;

    do begin
      step(aborted);
      if (aborted) return;
    end while (!(rvalid_s && rready));
    data = rdata_s;
    response = rresp_s;
  endtask

  // Take a read and a write of one address in the same cycle
  // The read is raised in the cycle in which the write shows it will be taken,
  // which the block announces by raising its write ready.
  task automatic read_and_write(input logic [7:0] address, input logic [31:0] data,
                                output logic [31:0] read_data, output bit aborted);
    bit read_done = 1'b0;
    bit write_done = 1'b0;
    aborted = 1'b0;
    read_data = 'x;
    step(aborted);
    if (aborted) return;

    awaddr = address;
    araddr = address;
    wdata = data;
    wstrb = 4'hF;
    awvalid = 1'b1;
    wvalid = 1'b1;
    for (int i = 0; i < 4 && !arvalid; i++) begin
      #(DRIVE_NS);
      if (awready && wready && !rvalid) begin
        arvalid = 1'b1;
      end else begin
        step(aborted);
        if (aborted) return;
      end
    end
    step(aborted);
    if (aborted) return;
    if (!(awready_s && wready_s && arready_s)) begin
      fail("a read and a write could not be taken in one cycle");
    end
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;

    while (!read_done || !write_done) begin
      step(aborted);
      if (aborted) return;
      if (rvalid_s && rready) begin
        read_data = rdata_s;
        read_done = 1'b1;
      end
      if (bvalid_s && bready) begin
        write_done = 1'b1;
      end
    end
  endtask

  // Hold a B answer while a second write waits, then an R answer while a second read waits
  task automatic hold_responses(input logic [7:0] first_address, input logic [31:0] first_data,
                                input logic [7:0] second_address, input logic [31:0] second_data,
                                input int cycles, output bit aborted);
    aborted = 1'b0;

    // second write behind a held B answer
    bready = 1'b0;
    step(aborted);
    if (aborted) return;
    awaddr = first_address;
    wdata = first_data;
    wstrb = 4'hF;
    awvalid = 1'b1;
    wvalid = 1'b1;
    do begin
      step(aborted);
      if (aborted) return;
    end while (!(awready_s && wready_s));
    awaddr = second_address;
    wdata = second_data;
    for (int i = 0; i < cycles; i++) begin
      step(aborted);
      if (aborted) return;
      if (awready_s || wready_s) begin
        fail("a second write was taken while its B answer was held");
      end
    end
    bready = 1'b1;
    do begin
      step(aborted);
      if (aborted) return;
    end while (!(awready_s && wready_s));
    awvalid = 1'b0;
    wvalid = 1'b0;
    do begin
      step(aborted);
      if (aborted) return;
    end while (!bvalid_s);

    // second read behind a held R answer
    rready = 1'b0;
    step(aborted);
    if (aborted) return;
    araddr = first_address;
    arvalid = 1'b1;
    do begin
      step(aborted);
      if (aborted) return;
    end while (!arready_s);
    araddr = second_address;
    for (int i = 0; i < cycles; i++) begin
      step(aborted);
      if (aborted) return;
      if (arready_s) begin
        fail("a second read was taken while its R answer was held");
      end
    end
    rready = 1'b1;
    do begin
      step(aborted);
      if (aborted) return;
    end while (!arready_s);
    arvalid = 1'b0;
    do begin
      step(aborted);
      if (aborted) return;
    end while (!rvalid_s);
  endtask

endmodule
