Salon-ITU interface
===================

Salon-ITU tests rays against bounding-volume nodes and triangles for one shader
core. This document gives what is seen at its ports and registers, fully enough
to verify the block from. The arithmetic behind the results is defined in the
specification (``doc/specification.rst``).

Every port is registered at the boundary. Inputs land in flip-flops, outputs
leave from flip-flops, and every ready is a flip-flop that is low while the
logic behind it is in reset. A transfer takes place on a rising clock edge at
which valid and ready are both high. A sender must hold valid and data until
the transfer. No path runs from an input port to an output port.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Main clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - Main reset, active low
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 200 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``trv_cmd_valid``, ``trv_cmd_ready``, ``trv_cmd_data``
     - in, out, in
     - 1, 1, 64
     - ``clk``
     - Commands from the traversal unit
   * - ``trv_res_valid``, ``trv_res_ready``, ``trv_res_data``
     - out, in, out
     - 1, 1, 64
     - ``clk``
     - Results to the traversal unit
   * - ``shd_ray_valid``, ``shd_ray_ready``, ``shd_ray_data``
     - in, out, in
     - 1, 1, 288
     - ``clk``
     - Rays from the shader core
   * - ``shd_ahit_valid``, ``shd_ahit_ready``, ``shd_ahit_data``
     - out, in, out
     - 1, 1, 136
     - ``clk``
     - Any-hit requests to the shader core
   * - ``shd_ahres_valid``, ``shd_ahres_ready``, ``shd_ahres_data``
     - in, out, in
     - 1, 1, 13
     - ``clk``
     - Any-hit responses from the shader core
   * - ``l1_req_valid``, ``l1_req_ready``, ``l1_req_data``
     - out, in, out
     - 1, 1, 48
     - ``clk``
     - Line requests to the L1
   * - ``l1_rsp_valid``, ``l1_rsp_ready``, ``l1_rsp_tag``, ``l1_rsp_data``
     - in, out, in, in
     - 1, 1, 8, 512
     - ``clk``
     - Line responses from the L1
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``
     - in
     - 1, 1, 1, 12, 32
     - ``pclk``
     - APB3 request
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - 32, 1, 1
     - ``pclk``
     - APB3 response
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     -
     - Scan shift enable and test mode, low in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 17, 17
     -
     - Scan chains, 16 on ``clk`` and chain 16 on ``pclk``; ``scan_out`` is low while ``scan_en`` is low

Floating-point fields are IEEE 754 binary32. Addresses are 64-byte line
numbers, so a 40-bit line address covers a 46-bit byte address space. Bit
ranges below are given as ``[high:low]``.

Commands
--------

.. list-table:: ``trv_cmd_data``
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - [63:62]
     - kind
     - 0 node test, 1 triangle test, 2 hit readout, 3 ray release
   * - [61:54]
     - ray
     - Ray slot, 0 to 255
   * - [53:50]
     - flags
     - [50] force opaque, [51] force non-opaque, [52] cull back faces, [53] cull front faces
   * - [49:40]
     - cookie
     - Returned unchanged in every result of the command
   * - [39:0]
     - address
     - Line address of the node or triangle. Ignored by readout and release.

A node or triangle command allocates one of 32 request tags and sends the line
request to the L1. A triangle command for a ray that is not forced opaque also
reserves an any-hit entry before its request is sent, so a command waits in
the command port while all 32 entries are reserved. Each command gives exactly
one result, except a readout, which gives four. The block accepts a node,
triangle or release command only when space for its result is reserved in the
result queue, so results never stall the pipelines behind them. A readout
waits until the result queue is empty and then sends its four words back to
back. A candidate that is parked for the any-hit shader gives its result slot
back, and takes one again when its response arrives. A full park holds no
result slot, but a triangle command that waits for an entry holds the
commands behind it in the command port. A response, and each entry discarded
by an end of search, waits until a slot is free. Opaque commits and misses never wait.

A readout returns the ray's hit record as it stands when the command is
executed. The traversal unit must wait for the results of all tests of a ray
before it reads the ray out or releases it. A release completes when no
any-hit entry of the ray is left (a cancelled entry waits for its own
response), and its result tells the traversal unit that the slot can be loaded
again. A release of a slot that was never loaded completes at once. A
readout of a released slot returns its last record until the slot is loaded
again.

If both force flags are set, force opaque wins. If both cull flags are set,
every triangle misses.

Results
-------

.. list-table:: ``trv_res_data``
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - [63:61]
     - kind
     - 0 node, 1 triangle, 2 readout, 3 released, 4 ray loaded, 5 ray rejected
   * - [60:53]
     - ray
     - Ray slot
   * - [52:43]
     - cookie
     - The command's or the ray's cookie
   * - [42:0]
     - payload
     - By kind, below. Bits not named are zero.

.. list-table:: Result payloads
   :header-rows: 1

   * - Kind
     - Bits
     - Description
   * - node
     - [3:0]
     - Hit mask, bit c for child c
   * - node
     - [11:4]
     - Child order, four 2-bit child numbers from [5:4] up. Hit children come first, by entry distance and then by child number, followed by the missed children by child number.
   * - triangle
     - [1:0]
     - Outcome: 0 miss, 1 committed as the new closest hit, 2 passed but not committed, 3 discarded by an earlier end of search
   * - triangle
     - [2]
     - End of search, copied from the any-hit response. For an entry freed at once by an end of search it is 0, and for a cancelled entry it is copied from the entry's own response.
   * - triangle
     - [3]
     - The candidate was parked for the any-hit port, whether its request was sent or not
   * - readout
     - [33:32]
     - Word: 0 distance t, 1 primitive id, 2 barycentric u, 3 barycentric v. The four words of one readout leave in this order, back to back.
   * - readout
     - [31:0]
     - The word's value
   * - ray rejected
     - [2:0]
     - Reason: 1 an origin or direction component is NaN, infinite or of magnitude at least 2^64, 2 the direction is zero, 3 tmin is NaN, negative or above tmax, or tmax is NaN, 4 reserved bits set

A candidate with outcome 2 passed the intersection test but was not closer
than the ray's closest hit when it reached the commit stage, or the any-hit
shader ignored it. Results of different commands leave in any order.

Rays
----

.. list-table:: ``shd_ray_data``
   :header-rows: 1

   * - Bits
     - Field
   * - [7:0]
     - Ray slot
   * - [39:8], [71:40], [103:72]
     - Origin x, y, z
   * - [135:104], [167:136], [199:168]
     - Direction x, y, z
   * - [231:200]
     - tmin
   * - [263:232]
     - tmax
   * - [273:264]
     - Cookie, returned in the load result
   * - [287:274]
     - Reserved, must be zero

A ray is accepted at most once every 15 cycles. Its result (ray loaded or ray
rejected) leaves after its state is written. A ray that breaks several rules is rejected with the lowest reason number. A
rejected ray leaves the slot's earlier contents, its hit record included,
unchanged. Loading a slot sets its hit record to distance
tmax, primitive id 0xFFFFFFFF and barycentrics zero. Subnormal components are
read as zero, and a tmin of -0 is stored as +0. A tmax of -0 is stored and
read back as -0.

Any-hit requests and responses
------------------------------

.. list-table:: ``shd_ahit_data``
   :header-rows: 1

   * - Bits
     - Field
   * - [7:0]
     - Ray slot
   * - [39:8]
     - Distance t, with bit 39 carrying epoch bit 0
   * - [71:40]
     - Barycentric u, with bit 71 carrying epoch bit 1
   * - [103:72]
     - Barycentric v, with bit 103 carrying epoch bit 2
   * - [135:104]
     - Primitive id

The values of t, u and v are never negative, so their sign bits carry the
block's reset epoch. The shader must read them with the sign cleared and
return the epoch in its response.

.. list-table:: ``shd_ahres_data``
   :header-rows: 1

   * - Bits
     - Field
   * - [7:0]
     - Ray slot
   * - [8]
     - Accept the candidate
   * - [9]
     - End the ray's search
   * - [12:10]
     - Epoch, as received in the request

The park holds 32 entries. Requests leave in the order in which candidates are
parked, and responses are taken at most one every two cycles. The t, u and v
of a request and of a committed hit are never -0, because their sign bits are
cleared when the division ends. The shader must answer the requests of one
ray in the order in which it received them. Responses of different rays may
come in any order. A response is matched to the oldest entry of its ray whose
request has been sent, and a request counts as sent once it is offered on
``shd_ahit``. A response is dropped, and counted in ``AHIT_DROPS``, when its
epoch is not the current one or its ray has no such entry.

An accepted candidate commits if its t is below the ray's closest hit at the
commit stage (outcome 1), otherwise it gives outcome 2, as does an ignored
candidate. End of search discards the ray's younger entries. A response is
matched, and its end of search takes effect, only when it has a result slot.
Until then requests of the ray's younger entries may still be sent, and such
entries are cancelled and freed with outcome 3 on their own responses. An
entry whose request has not been sent is freed at once with outcome 3. An
entry whose request has been sent is marked cancelled, keeps its place, and is
freed with outcome 3 when its own response arrives, whatever that response
says. This keeps a late response from being matched to a later candidate of
the ray. A candidate of the ray that is parked after the end of search has
taken effect is sent as usual.

L1 requests and responses
-------------------------

.. list-table:: ``l1_req_data``
   :header-rows: 1

   * - Bits
     - Field
   * - [47:40]
     - Tag: [47:45] reset epoch, [44:40] tag number
   * - [39:0]
     - Line address

The L1 returns each line once, with the tag of its request, in any order. The
block takes a response only into space reserved for it, so ``l1_rsp_ready``
may stay low while a line waits. A response whose tag is not outstanding in
the current epoch is dropped and counted in ``L1_DROPS``. Micromap fills share
the tags with node and triangle lines.

Node line
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [31:0], [63:32], [95:64]
     - Node origin x, y, z
   * - [103:96], [111:104], [119:112]
     - Exponents ex, ey, ez, two's complement, so that a child plane lies at origin + q * 2^e
   * - [120 + 48c + 47 : 120 + 48c]
     - Child c (0 to 3): low x, y, z then high x, y, z, 8 bits each from the low end
   * - [315:312]
     - Child valid bits
   * - [511:316]
     - Not read by the block

Triangle line
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [95:0]
     - Vertex A: x [31:0], y [63:32], z [95:64]
   * - [191:96]
     - Vertex B
   * - [287:192]
     - Vertex C
   * - [319:288]
     - Primitive id
   * - [320]
     - Opaque
   * - [321]
     - Has a micromap
   * - [324:322]
     - Micromap level, 0 to 4 (5 to 7 are read as 4)
   * - [325]
     - Micromap format: 0 plain 2-bit states, 1 run-length codes
   * - [365:326]
     - Micromap line address
   * - [511:366]
     - Not read by the block

Micromap line
~~~~~~~~~~~~~

A micromap of level L holds 4^L subtriangle states of 2 bits: 0 transparent,
1 opaque, 2 unknown transparent, 3 unknown opaque. In the plain format state i
lies in bits [2i+1:2i]. In the run-length format the line is a stream of codes
from bit 0 up. A code holds a state in its two low bits and a run flag in its
third. A code with the run flag clear gives one state (3 bits). A code with the
run flag set has a 4-bit count n above the flag and gives n + 2 copies of the
state (7 bits). Decoding stops when 4^L states are known. A code that would run
past bit 511 is not read, and every state not yet given is then 3. A run past
the last state is cut at the last state.

Registers
---------

The APB3 port is on ``pclk``. Every access takes at least four ``pclk``
cycles, because it crosses to ``clk`` by a four-phase handshake with held
address and data. Byte addresses are word aligned, and ``apb_paddr[1:0]`` is
ignored. An access to an address not listed completes with ``apb_pslverr`` set
and no effect, as does every access while ``clk`` is in reset. A write to a
read-only register completes normally and has no effect.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x17010001
     - Block identity and version
   * - 0x004
     - ``CTRL``
     - RW
     - 0x00000001
     - [0] micromaps enabled. When clear, micromap descriptors are ignored. [31:1] read as zero and are ignored.
   * - 0x008
     - ``OMM_INVAL``
     - RW
     - 0x00000000
     - Write 1 to bit 0 to invalidate every micromap in the cache. Bit 0 reads as 1 until the invalidation is complete. Writing 0 has no effect.
   * - 0x00C
     - ``CONFIG``
     - RO
     -
     - [1:0] number of box lanes, [7:2] 32 any-hit entries, [15:8] 32 tags, [31:16] zero
   * - 0x010
     - ``L1_DROPS``
     - RW
     - 0
     - L1 responses dropped, saturating. A write clears it.
   * - 0x014
     - ``AHIT_DROPS``
     - RW
     - 0
     - Any-hit responses dropped
   * - 0x018
     - ``RAYS_LOADED``
     - RW
     - 0
     - Rays loaded
   * - 0x01C
     - ``RAYS_REJECTED``
     - RW
     - 0
     - Rays rejected
   * - 0x020
     - ``NODES``
     - RW
     - 0
     - Node tests completed
   * - 0x024
     - ``TRIANGLES``
     - RW
     - 0
     - Triangle tests completed
   * - 0x028
     - ``COMMITS``
     - RW
     - 0
     - Hits committed
   * - 0x02C
     - ``AHIT_REQUESTS``
     - RW
     - 0
     - Any-hit requests sent
   * - 0x030
     - ``OMM_FILLS``
     - RW
     - 0
     - Micromap lines requested
   * - 0x034
     - ``OMM_UNKNOWN``
     - RW
     - 0
     - Candidates parked for the any-hit port with an unknown micromap state (2 or 3), including those discarded before their request is sent and micromaps not decoded in time

Counters count events in ``clk`` and saturate at 0xFFFFFFFF. A write to a
counter clears it. When a write and a counted event fall in the same ``clk``
cycle, the write wins and the event is lost. A read returns the value from the
``clk`` cycle in which the access is taken.

After software rewrites a micromap in memory, it must invalidate the cache
through ``OMM_INVAL`` and wait for bit 0 to clear before it issues triangle
commands that name the micromap. A fill that is in flight when the
invalidation starts never becomes valid.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Two triangle tests of one ray in flight
     - Each test uses the closest distance read at dispatch, lowered by every commit of the ray while the test is in flight. A commit takes effect for a test at the commit stage one cycle after it. A stale, larger distance can only let an extra candidate through, and the commit compare then gives outcome 2. Equal distances keep the hit that committed first.
   * - A commit and a dispatch read of ``u_hit_rec`` in one cycle
     - They never meet, because commits use odd cycles and node reads even ones, and a triangle read on an odd cycle waits behind a commit. A read after a commit returns the new record.
   * - An any-hit accept and an opaque commit of one ray
     - They commit in the order in which they reach the commit stage, and each compares against the record as the other left it.
   * - An APB write and a counter event
     - The write wins.
   * - A ``CTRL`` or ``OMM_INVAL`` write and a triangle test in flight
     - The test may see the setting and the cache from before or after the write. A test whose command is accepted after a ``CTRL`` write completes sees the new setting. For an invalidation the rule under Registers holds.
   * - A ray load and a command for the same slot
     - The order is free. The traversal unit must not issue commands for a slot before its load result, or load a slot before its release result.
   * - A node command and a triangle command for one ray
     - The order is free. A node test may use a closest distance from before or after a commit of the ray.
   * - Two any-hit responses of one ray
     - Applied in arrival order, each to the oldest sent entry of the ray.

Resets
------

``rst_n`` and ``presetn`` are asserted asynchronously and released through a
two-stage synchronizer in their own domain. ``rst_n`` clears the whole ``clk``
domain: rays in flight, tags, any-hit entries, the micromap tags and the
counters. The ray-state memories keep their contents, but every slot must be
loaded again before use. The reset epoch steps by one at each ``clk`` reset,
so an L1 or any-hit response to a request from one of the last seven resets
is dropped. The L1 and the shader must not hold a response across eight
``clk`` resets.

Every output changes only at a rising edge of its own clock. The readies
and valids fall at the first rising ``clk`` edge after ``rst_n`` is
asserted. A transfer taken at that edge enters logic that is not yet in
reset, and is lost with the rest of the work in flight one edge later.
While ``rst_n`` is asserted a sender may withdraw valid, and the traversal
unit must withdraw its commands. The readies rise again at the fourth rising
``clk`` edge after the release of ``rst_n`` (the fifth when the release falls
close to an edge), and an APB access completes with ``apb_pslverr`` set and
no effect while ``clk`` is in reset.

``presetn`` clears the APB slave alone. An access in progress is abandoned,
and a request it had already passed to ``clk`` may or may not take effect.
``CTRL``, the counters and the micromap cache are in the ``clk`` domain and
keep their values.

``apb_pready`` falls at the first rising ``pclk`` edge after ``presetn`` is
asserted. An access that completes at that edge returns its data and
``apb_pslverr`` as they were given.

An access in the first cycle after either reset ends, counted from the
release of the reset pin, is handled normally. An APB access whose setup
phase is the first ``pclk`` cycle after ``rst_n`` rises completes normally at
every phase of ``pclk``.
