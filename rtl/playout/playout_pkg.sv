// Lane control passed from a playout scheduler to its egress lanes
package playout_pkg;

  // registered positions, kept apart so that lane status never loops back
  typedef struct packed {
    logic [3:0]  rd_lane;
    logic [3:0]  wr_lane;
    logic        first_group;
    logic [3:0]  first_lane;
  } lane_pos_t;

  typedef struct packed {
    logic        flush;
    logic        grant;
    logic        wr;
    logic        wr_lost;
    logic        sched;
    logic        sched_take;
    logic [15:0] sched_start;
  } lane_ctl_t;

  // lane position arithmetic modulo ten
  function automatic logic [3:0] lane_add4(input logic [3:0] lane);
    return (lane >= 4'd6) ? lane - 4'd6 : lane + 4'd4;
  endfunction

  function automatic logic [3:0] lane_dist(input logic [3:0] lane, input logic [3:0] base);
    return (lane >= base) ? lane - base : lane + 4'd10 - base;
  endfunction

endpackage
