// Each word that crosses between the clocks must be stable for a core period before the edge that loads it.
module crossing_hold_check (
  input logic         core_clk,
  input logic         fabric_clk,
  input logic         config_take,
  input logic [48:0]  config_word,
  input logic         access_take,
  input logic         access_write,
  input logic [3:0]   access_target,
  input logic [7:0]   access_address,
  input logic [255:0] access_data,
  input logic         access_done,
  input logic [255:0] mem_write_data
);

  realtime core_edge = 0.0;
  realtime core_period = 0.0;
  int loads = 0;

  // CHANGE TIMES
  // A change in the same time step as the loading edge is loaded at zero delay already, so each word keeps the
  // time of its last change before the current step as well.
  realtime config_latest = -1.0e9;
  realtime config_earlier = -1.0e9;
  realtime command_latest = -1.0e9;
  realtime command_earlier = -1.0e9;
  realtime read_latest = -1.0e9;
  realtime read_earlier = -1.0e9;

  always @(config_word) begin
    if ($realtime > config_latest) config_earlier = config_latest;
    config_latest = $realtime;
  end

  always @(access_write or access_target or access_address or access_data) begin
    if ($realtime > command_latest) command_earlier = command_latest;
    command_latest = $realtime;
  end

  always @(mem_write_data) begin
    if ($realtime > read_latest) read_earlier = read_latest;
    read_latest = $realtime;
  end

  function automatic bit recent(realtime latest, realtime earlier);
    realtime changed;
    changed = latest < $realtime ? latest : earlier;
    return $realtime - changed < core_period;
  endfunction

  // LOADING EDGES
  always @(posedge core_clk) begin
    if (core_edge > 0.0) core_period = $realtime - core_edge;
    core_edge = $realtime;
    if (config_take === 1'b1) begin
      loads++;
      if (recent(config_latest, config_earlier))
        $error("crossing hold: the configuration word changed %0.3f ns before the core loaded it", $realtime - config_latest);
    end
    if (access_take === 1'b1) begin
      loads++;
      if (recent(command_latest, command_earlier))
        $error("crossing hold: the staged command changed %0.3f ns before the core loaded it", $realtime - command_latest);
    end
  end

  always @(posedge fabric_clk) begin
    if (access_done === 1'b1 && access_write === 1'b0) begin
      loads++;
      if (recent(read_latest, read_earlier))
        $error("crossing hold: the read word changed %0.3f ns before the fabric loaded it", $realtime - read_latest);
    end
  end

  final begin
    $display("CASE crossing hold: %0d loads checked", loads);
    if (loads == 0) $error("crossing hold: no crossing word was loaded");
  end

endmodule

bind pke_cdc crossing_hold_check u_crossing_hold_check (.*);
