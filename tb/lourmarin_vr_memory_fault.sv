// Read-data fault in one slab bank for the failing memory tests of the top's testbench.
module lourmarin_vr_memory_fault;

  // Bit 37 of bank 5 reads 1 while the testbench asks for the fault, so every march read that
  // expects 0 there fails the compare.
  initial begin
    lourmarin_vr_tb.memory_fault_attached = 1'b1;
  end

  always @(lourmarin_vr_tb.memory_fault_on) begin
    if (lourmarin_vr_tb.memory_fault_on) begin
      force lourmarin_vr_tb.dut.u_slab.g_bank[5].u_bank.dout[37] = 1'b1;
    end else begin
      release lourmarin_vr_tb.dut.u_slab.g_bank[5].u_bank.dout[37];
    end
  end

endmodule

bind lourmarin_vr_tb lourmarin_vr_memory_fault u_memory_fault ();
