module port_activity_dump;

  string path;

  // the block's own signals only, one level deep, for synthesis to weigh its power by
  initial begin
    if (!$value$plusargs("vcd=%s", path))
      path = "ports.vcd";
    $dumpfile(path);
    $dumpvars(1, chest_tb.dut);
  end

endmodule

bind chest_tb port_activity_dump port_activity_dump ();
