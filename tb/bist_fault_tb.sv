// Memory BIST with a stuck read bit

module bist_fault_tb;

  int memory;

  marlstone_tb bench ();

  // Hold bit 13 of one memory's read data at 1 once the bench asks for it
  // Memories are numbered as in BIST_RESULT. Only the two that the test uses are listed.
  initial begin
    if ($value$plusargs("force_memory=%d", memory)) begin
      wait (bench.fault_wanted);
      case (memory)
        1: force bench.dut.u_collector.u_reorder.macro_read_data[13] = 1'b1;
        7: force bench.dut.u_engine2.u_llr_buffer.macro_read_data[13] = 1'b1;
        default: $fatal(1, "no stuck bit is defined for memory %0d", memory);
      endcase
      $display("bist_fault_tb: bit 13 of memory %0d stuck at 1", memory);
    end
  end

endmodule
