// ============================================================================
// sram_probe.sv    Bin-store SRAM pin probe, bound by module name
// ============================================================================

package sram_pins;

  logic [7:0] address [2][4];
  logic       enable  [2][4];
  logic       write   [2][4];
  int         probes = 0;

  // Index that follows "key[" in an instance path, or -1
  function automatic int index_after(input string path, input string key);
    for (int start = 0; start + key.len() < path.len(); start++) begin
      if (path.substr(start, start + key.len() - 1) == key) begin
        byte digit = path[start + key.len()];
        if (digit >= "0" && digit <= "9")
          return digit - "0";
      end
    end
    return -1;
  endfunction

endpackage

module sram_probe (
  input logic       ce_in,
  input logic       we_in,
  input logic [7:0] addr_in
);

  // The half and SRAM come from the instance path, which synthesis and the
  // router keep for macros (u_bin_store.g_half[h].g_sram[k]...)
  int half = -1;
  int sram = -1;

  initial begin
    string path;
    path = $sformatf("%m");
    half = sram_pins::index_after(path, "g_half[");
    sram = sram_pins::index_after(path, "g_sram[");
    if (half < 0 || half > 1 || sram < 0 || sram > 3)
      $fatal(1, "bin-store SRAM %s: no half and SRAM index in its path", path);
    sram_pins::probes++;
  end

  always @(ce_in or we_in or addr_in or half or sram) begin
    if (half >= 0) begin
      sram_pins::enable[half][sram]  = ce_in;
      sram_pins::write[half][sram]   = we_in;
      sram_pins::address[half][sram] = addr_in;
    end
  end

endmodule

bind fakeram_256x128 sram_probe u_check_probe (
  .ce_in   (ce_in),
  .we_in   (we_in),
  .addr_in (addr_in)
);
