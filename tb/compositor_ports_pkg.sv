// Limits and results of the checks at the compositors' ports, for the top's testbench.
`timescale 1ns / 1ps

package compositor_ports_pkg;

  bit attached = 1'b0;                         // set by every bound check
  int read_limit = 0;                          // cycles, 0 while reads are not checked
  int plane_bound = 0;                         // cycles from start to done, 0 while not checked
  int longest_read = 0;                        // over the reads checked
  int longest_unchecked_read = 0;
  int reads_checked = 0;
  int longest_plane = 0;                       // over the planes checked, any partition
  int volume_longest_plane = 0;                // the same since the testbench last cleared it
  int planes_checked = 0;
  int error_count = 0;

  function automatic void port_error(string message);
    error_count++;
    if (error_count <= 30) begin
      $display("ERROR at %0.1f ns: %s", $realtime, message);
    end
  endfunction

endpackage
