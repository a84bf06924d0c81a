// Slab read and plane times at the ports of every compositor, for the top's testbench.
`timescale 1ns / 1ps

// Bound into the compositor by its ports alone, so that it sees the same signals in the RTL and in
// the partition's netlist. A read counts from the edge that launches the request from the partition
// to the edge at which the partition's input register takes the word, so the plan's four-cycle read
// counts 4. Sampling is on the falling edge, away from the zero-delay netlist's rising edge.
module compositor_ports_check (
  input logic clk,
  input logic rst_n,
  input logic test_mode,
  input logic scan_en,
  input logic even_req_valid,
  input logic even_resp_valid,
  input logic odd_req_valid,
  input logic odd_resp_valid,
  input logic plane_start,
  input logic plane_done
);
  import compositor_ports_pkg::*;

  localparam int OPEN_READS = 8;               // twice the port's credits

  longint cycle = 0;
  longint issue_cycle [2][OPEN_READS];
  int issue_limit [2][OPEN_READS];
  bit overdue [2][OPEN_READS];
  int head [2] = '{0, 0};
  int count [2] = '{0, 0};
  bit plane_open = 1'b0;
  longint plane_start_cycle = 0;
  int plane_limit = 0;
  string where;

  initial begin
    where = $sformatf("%m");
    attached = 1'b1;
  end

  function automatic void port_cycle(int port, logic request, logic response);
    string name;
    int slot;
    int cycles;
    name = $sformatf("%s, %s port", where, (port == 0) ? "even" : "odd");

    // response to the oldest open read
    if (response === 1'b1) begin
      if (count[port] == 0) begin
        if (read_limit > 0) begin
          port_error($sformatf("%s: slab response without an open read", name));
        end
      end else begin
        slot = head[port];
        cycles = int'(cycle - issue_cycle[port][slot]) + 1;
        if (issue_limit[port][slot] > 0) begin
          reads_checked++;
          if (cycles > longest_read) begin
            longest_read = cycles;
          end
          if (cycles > issue_limit[port][slot] && !overdue[port][slot]) begin
            port_error($sformatf("%s: slab read returned in %0d cycles, over the limit of %0d", name, cycles, issue_limit[port][slot]));
          end
        end else if (cycles > longest_unchecked_read) begin
          longest_unchecked_read = cycles;
        end
        head[port] = (head[port] + 1) % OPEN_READS;
        count[port]--;
      end
    end

    // reads still open past their limit
    for (int index = 0; index < count[port]; index++) begin
      slot = (head[port] + index) % OPEN_READS;
      cycles = int'(cycle - issue_cycle[port][slot]) + 1;
      if (issue_limit[port][slot] > 0 && cycles > issue_limit[port][slot] && !overdue[port][slot]) begin
        overdue[port][slot] = 1'b1;
        port_error($sformatf("%s: no slab response within %0d cycles", name, issue_limit[port][slot]));
      end
    end

    // new request
    if (request === 1'b1) begin
      if (count[port] == OPEN_READS) begin
        port_error($sformatf("%s: more than %0d open slab reads", name, OPEN_READS));
      end else begin
        slot = (head[port] + count[port]) % OPEN_READS;
        issue_cycle[port][slot] = cycle;
        issue_limit[port][slot] = read_limit;
        overdue[port][slot] = 1'b0;
        count[port]++;
      end
    end
  endfunction

  function automatic void plane_cycle();
    int cycles;
    if (plane_done === 1'b1 && plane_open) begin
      plane_open = 1'b0;
      cycles = int'(cycle - plane_start_cycle);
      if (plane_limit > 0) begin
        planes_checked++;
        if (cycles > longest_plane) begin
          longest_plane = cycles;
        end
        if (cycles > volume_longest_plane) begin
          volume_longest_plane = cycles;
        end
        if (cycles > plane_limit) begin
          port_error($sformatf("%s: plane took %0d cycles from start to done, over the bound of %0d", where, cycles, plane_limit));
        end
      end
    end
    if (plane_start === 1'b1) begin
      plane_open = 1'b1;
      plane_start_cycle = cycle;
      plane_limit = plane_bound;
    end
  endfunction

  // Reset, test mode and scan shift close every open read and plane.
  always @(negedge clk) begin
    if (rst_n !== 1'b1 || test_mode !== 1'b0 || scan_en !== 1'b0) begin
      count = '{0, 0};
      plane_open = 1'b0;
    end else begin
      port_cycle(0, even_req_valid, even_resp_valid);
      port_cycle(1, odd_req_valid, odd_resp_valid);
      plane_cycle();
    end
    cycle++;
  end

endmodule

bind compositor compositor_ports_check u_ports_check (
  .clk             (clk),
  .rst_n           (rst_n),
  .test_mode       (test_mode),
  .scan_en         (scan_en),
  .even_req_valid  (slab_even_req_valid),
  .even_resp_valid (slab_even_resp_valid),
  .odd_req_valid   (slab_odd_req_valid),
  .odd_resp_valid  (slab_odd_resp_valid),
  .plane_start     (ctl_plane_start),
  .plane_done      (ctl_plane_done)
);
