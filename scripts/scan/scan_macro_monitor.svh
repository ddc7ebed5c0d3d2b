// =============================================================================
// scan_macro_monitor.svh
// Macro enables sampled at every macro clock edge
// =============================================================================

// Included by the probes that the drivers write from the netlist, after
// MACROS.  Port 0 is the functional port (A_MEN, A_WEN, A_REN), port 1 the
// BIST port (A_BIST_MEN, A_BIST_WEN, A_BIST_REN).  A pin that is not 0 counts
// as high, so an unknown enable is an access.

int       macro_edges    [MACROS];
int       macro_accesses [MACROS];
realtime  macro_first    [MACROS];
int       macro_first_on [MACROS];
int       port_accesses  [MACROS][2];
int       port_unknown   [MACROS][2];
int       port_writes    [MACROS][2];
int       port_reads     [MACROS][2];
int       pin_high       [MACROS][2][3];
int       pin_changes    [MACROS][2][3];
logic     pin_last       [MACROS][2][3];

initial begin
  for (int macro = 0; macro < MACROS; macro++) begin
    macro_first[macro]    = -1.0;
    macro_first_on[macro] = 0;
  end
end

function automatic void sample_macro(int macro, logic men, logic wen, logic ren,
                                     logic bist_men, logic bist_wen, logic bist_ren);
  logic [2:0] pins [2];
  int         accessed_on;
  pins[0] = {ren, wen, men};
  pins[1] = {bist_ren, bist_wen, bist_men};
  accessed_on = 0;

  for (int port = 0; port < 2; port++) begin
    if (pins[port][0] !== 1'b0) begin
      accessed_on |= 1 << port;
      if (pins[port][0] !== 1'b1) begin
        accessed_on |= 4 << port;
        port_unknown[macro][port]++;
      end
      port_accesses[macro][port]++;
      port_writes[macro][port]  += (pins[port][1] !== 1'b0);
      port_reads[macro][port]   += (pins[port][2] !== 1'b0);
    end
    for (int pin = 0; pin < 3; pin++) begin
      pin_high[macro][port][pin] += (pins[port][pin] !== 1'b0);
      if (macro_edges[macro] > 0 && pins[port][pin] !== pin_last[macro][port][pin]) begin
        pin_changes[macro][port][pin]++;
      end
      pin_last[macro][port][pin] = pins[port][pin];
    end
  end

  macro_edges[macro]++;
  if (accessed_on != 0) begin
    if (macro_accesses[macro] == 0) begin
      macro_first[macro]    = $realtime;
      macro_first_on[macro] = accessed_on;
    end
    macro_accesses[macro]++;
  end
endfunction

// One line a macro: edges, accesses, time of the first access and its ports
// (bits 0 and 1 accessed, bits 2 and 3 unknown), then for each port accesses,
// unknown enables, writes, reads, edges with the write and with the read pin
// high, and the changes of its enable, write and read pins between edges
task automatic report_macros();
  for (int macro = 0; macro < MACROS; macro++) begin
    string ports;
    ports = "";
    for (int port = 0; port < 2; port++) begin
      ports = {ports, $sformatf(" port %0d %0d %0d %0d %0d %0d %0d %0d %0d",
                                port_accesses[macro][port], port_unknown[macro][port],
                                port_writes[macro][port], port_reads[macro][port],
                                pin_high[macro][port][1], pin_high[macro][port][2],
                                pin_changes[macro][port][0], pin_changes[macro][port][1],
                                pin_changes[macro][port][2])};
    end
    $display("MACRO %0d edges %0d accesses %0d first %0.2f on %0d%s", macro, macro_edges[macro],
             macro_accesses[macro], macro_first[macro], macro_first_on[macro], ports);
  end
endtask
