module any_start_tb;

  sapele_esm_tb bench ();

  // Every variable without an initial value starts where the simulator's random reset puts it.
  // Until a domain's reset has first acted only a start of all zeros or all ones holds the design's
  // assertions off, so they come on at on_ns, inside the bench's 100 ns power-on.
  realtime on_at = 90.0;

  initial begin
    void'($value$plusargs("on_ns=%f", on_at));
    $assertoff;
    #(on_at);
    $asserton;
    $display("design assertions on at %0.1f ns", $realtime);
  end

endmodule
