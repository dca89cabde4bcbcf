// Salon-ITU shared types

package salon_pkg;

  // command kinds
  localparam logic [1:0] CMD_NODE     = 2'd0;
  localparam logic [1:0] CMD_TRIANGLE = 2'd1;
  localparam logic [1:0] CMD_READOUT  = 2'd2;
  localparam logic [1:0] CMD_RELEASE  = 2'd3;

  // result kinds
  localparam logic [2:0] RES_NODE     = 3'd0;
  localparam logic [2:0] RES_TRIANGLE = 3'd1;
  localparam logic [2:0] RES_READOUT  = 3'd2;
  localparam logic [2:0] RES_RELEASED = 3'd3;
  localparam logic [2:0] RES_LOADED   = 3'd4;
  localparam logic [2:0] RES_REJECTED = 3'd5;

  // triangle outcomes
  localparam logic [1:0] OUT_MISS      = 2'd0;
  localparam logic [1:0] OUT_COMMITTED = 2'd1;
  localparam logic [1:0] OUT_NOT_CLOSER = 2'd2;
  localparam logic [1:0] OUT_DISCARDED = 2'd3;

  // micromap states
  localparam logic [1:0] OMM_TRANSPARENT = 2'd0;
  localparam logic [1:0] OMM_OPAQUE      = 2'd1;
  localparam logic [1:0] OMM_UNKNOWN_TRANSPARENT = 2'd2;
  localparam logic [1:0] OMM_UNKNOWN_OPAQUE      = 2'd3;

  localparam int PARK_ENTRIES = 32;
  localparam int TAGS = 32;

  // ray flags of a command
  typedef struct packed {
    logic cull_front;
    logic cull_back;
    logic force_non_opaque;
    logic force_opaque;
  } ray_flags_t;

  // what travels with every test
  typedef struct packed {
    logic [7:0]  ray;
    ray_flags_t  flags;
    logic [9:0]  cookie;
    logic        park_reserved;
    logic [4:0]  park_index;
  } test_info_t;

  // micromap descriptor of a triangle line
  typedef struct packed {
    logic [39:0] address;
    logic        format;
    logic [2:0]  level;
    logic        present;
  } omm_desc_t;

  // node line fields
  typedef struct packed {
    logic [3:0]         child_valid;
    logic [3:0][47:0]   child;
    logic [2:0][7:0]    exponent;
    logic [2:0][31:0]   origin;
  } node_line_t;

  // triangle line fields
  typedef struct packed {
    omm_desc_t          omm;
    logic               opaque;
    logic [31:0]        prim_id;
    logic [2:0][2:0][31:0] vertex;
  } tri_line_t;

  // ray state for a node test
  typedef struct packed {
    logic [31:0]      closest_t;
    logic [31:0]      tmin;
    logic [2:0][31:0] rcp;
    logic [2:0][31:0] origin;
  } node_ray_t;

  // ray state for a triangle test
  typedef struct packed {
    logic [31:0]      closest_t;
    logic [31:0]      tmin;
    logic [1:0]       kz;
    logic             swap;
    logic [31:0]      shear_z;
    logic [31:0]      shear_y;
    logic [31:0]      shear_x;
    logic [2:0][31:0] origin;
  } tri_ray_t;

  // node test job
  typedef struct packed {
    test_info_t info;
    node_ray_t  ray;
    node_line_t line;
  } node_job_t;

  // triangle test job
  typedef struct packed {
    test_info_t info;
    tri_ray_t   ray;
    tri_line_t  line;
  } tri_job_t;

  // candidate that passed the interval test
  typedef struct packed {
    test_info_t  info;
    logic [31:0] closest_t;
    logic [31:0] prim_id;
    logic        opaque;
    omm_desc_t   omm;
    logic [31:0] det;
    logic [31:0] t_num;
    logic [31:0] u_num;
    logic [31:0] v_num;
  } candidate_t;

  // candidate after division
  typedef struct packed {
    test_info_t  info;
    logic [31:0] closest_t;
    logic [31:0] prim_id;
    logic        opaque;
    omm_desc_t   omm;
    logic [31:0] t;
    logic [31:0] u;
    logic [31:0] v;
  } hit_t;

  // result word
  typedef struct packed {
    logic [2:0]  kind;
    logic [7:0]  ray;
    logic [9:0]  cookie;
    logic [42:0] payload;
  } result_t;

endpackage
