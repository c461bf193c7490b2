// Clock edges and accesses of each macro instance, for the testbench's clock-gating checks
package activity_record;

  localparam int MOST_MACROS = 64;

  int unsigned count = 0;
  string path [MOST_MACROS];
  int unsigned clock_edges [MOST_MACROS];
  int unsigned reads [MOST_MACROS];
  int unsigned writes [MOST_MACROS];
  logic [7:0] read_address [MOST_MACROS];
  logic [7:0] write_address [MOST_MACROS];

  // A model enrols once with its own instance path and then counts under the number it gets back.
  function automatic int enrol(string instance_path);
    int number;
    if (count >= MOST_MACROS) begin
      $error("more than %0d macro instances enrolled", MOST_MACROS);
      return MOST_MACROS - 1;
    end
    number = count;
    path[number] = instance_path;
    count++;
    return number;
  endfunction

endpackage
