// Behavioral model of fakeram_256x128

module fakeram_256x128 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] mem [0:255];

  // planted fault for BIST tests: +bist_fault=PATH_SUFFIX +bist_fault_addr=A +bist_fault_bit=B
  string fault_path;
  int fault_addr;
  int fault_bit;
  bit faulty;

  // Netlist flows rename instances (escaped names, a "u_" prefix added to a flattened
  // hierarchy), so each name is compared without backslashes, blanks and leading "u_".
  function automatic string plain_path(string path);
    string result;
    bit start;
    result = "";
    start = 1;
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] == "\\" || path[i] == " ") begin
        continue;
      end
      if (start && path[i] == "u" && i + 1 < path.len() && path[i + 1] == "_") begin
        i++;
        continue;
      end
      start = path[i] == ".";
      result = {result, string'(path[i])};
    end
    return result;
  endfunction

  function automatic bit path_ends_with(string path, string tail);
    path = plain_path(path);
    tail = plain_path(tail);
    if (tail.len() > path.len()) begin
      return 0;
    end
    return path.substr(path.len() - tail.len(), path.len() - 1) == tail;
  endfunction

  initial begin
    faulty = 0;
    fault_addr = 0;
    fault_bit = 0;
    if ($value$plusargs("bist_fault=%s", fault_path)) begin
      faulty = path_ends_with($sformatf("%m"), fault_path);
      void'($value$plusargs("bist_fault_addr=%d", fault_addr));
      void'($value$plusargs("bist_fault_bit=%d", fault_bit));
      if (faulty) begin
        $display("macro model %m: bit %0d stuck at 0 at address %0d", fault_bit, fault_addr);
      end
    end
  end

  // write replaces the word; a read returns the old word; the output holds while idle
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
      if (faulty && !we_in && addr_in == fault_addr[7:0]) begin
        rd_out[fault_bit] <= 1'b0;
      end
    end
  end

endmodule
