module power_tb;

  dfe_tb bench ();

  initial begin
    string file;
    if (!$value$plusargs("vcd=%s", file)) begin
      $display("BENCH FAIL: no +vcd=FILE for the activity dump");
      $finish;
    end
    $dumpfile(file);
    $dumpvars(0, bench.dut);
  end

endmodule
