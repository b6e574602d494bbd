module power_top (
  output logic window
);

  clary_bdm_tb tb ();

  string anchor = "burst";
  int offset = 0;
  int length = 4608;
  int edges = 0;
  int first = -1;
  int valid_cycles = 0;
  int spi_edges = 0;

  initial begin
    window = 1'b0;
    void'($value$plusargs("window_anchor=%s", anchor));
    void'($value$plusargs("window_offset=%d", offset));
    void'($value$plusargs("window_cycles=%d", length));
    if (anchor != "burst" && anchor != "start") begin
      $display("WINDOW ERROR unknown anchor %s", anchor);
      $finish;
    end
  end

  // window counted in in_clk edges from the anchor
  always @(posedge tb.in_clk) begin
    edges <= edges + 1;
    if (first < 0 && (anchor == "start" || tb.in_valid))
      first <= edges;
    if (first >= 0 && edges == first + offset) begin
      window <= 1'b1;
      $display("WINDOW open at %0t ps, edge %0d, bench cycle %0d", $time, edges, tb.cycle);
    end
    if (first >= 0 && edges == first + offset + length) begin
      window <= 1'b0;
      $display("WINDOW close at %0t ps, edge %0d, bench cycle %0d, %0d cycles with in_valid, %0d spi_sck edges",
               $time, edges, tb.cycle, valid_cycles, spi_edges);
    end
    if (window && tb.in_valid)
      valid_cycles <= valid_cycles + 1;
  end

  always @(posedge tb.spi_sck)
    if (window)
      spi_edges <= spi_edges + 1;

  final
    if (first < 0 || edges <= first + offset + length)
      $display("WINDOW ERROR the run ended before its window closed");

endmodule
