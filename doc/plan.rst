CAPERS-NPU specification
========================

CAPERS-NPU is the sparse-CNN inference accelerator of the camera SoC. It runs one convolution layer at a time on
int8 activations and weights. Weights are stored without their zeros, so a PE spends its cycles only on nonzero
weights. Eight copies of one hardened cluster tile (``npu_tile``) sit in two rows of four. The top (``npu_top``)
holds the integrated PLL, the clock root, the AXI4-Lite registers, the layer sequencer, the two stream ingresses
and the egress with its requantizer. The kit is ASAP7 and the core clock is 1.1 GHz (909 ps). Timing is signed off
at SS, 0.63 V, 100 C with 5% OCV, and hold also at FF.

The ports, registers and stream formats are given in the interface notes (CAPERS-NPU ports and registers).

========== ======================================== ================ =====================
level      instances                                cells            macros
========== ======================================== ================ =====================
npu_tile   8 (``u_tile_r0c0`` to ``u_tile_r1c3``)   about 60,000     7 SRAMs each
npu_top    1                                        about 11,500 own PLL and the 8 tiles
========== ======================================== ================ =====================

``PES_PER_TILE`` in ``npu_pkg`` is 3, which gives 24 PEs, 48 MAC slots a cycle and 56 SRAM macros. The tile is
placed with no parameter override, and it learns its position from the ``tile_row`` and ``tile_col`` straps.

The tile figure is the placed tile after the clock tree and hold repair (59,663 cells, run cts-tile-pes3-141), and
the top figure is its synthesis (11,501 cells, run synth-top-first). The block therefore has about 8 x 60,000 +
11,500 = 490,000 cells against the specification's about 206,000. This miss stays listed. Its cause is the flop
scratchpads, whose read and write ports map to about 13,000 cells a PE (run record of the first tile synthesis).
The partial-sum scratchpad's two write and four read ports alone take about 5,000 of them.

Array and data flow
-------------------

Data moves between tiles only over three meshes: ``act`` for activations, ``wgt`` for weights and configuration,
and ``psm`` for drain commands and finished sums. Each tile contains one router per mesh, one local bus per mesh,
three PEs and a buffer slice. A layer runs as follows.

1. The sequencer sends configuration flits on the wgt mesh: first the three routers' modes to all eight tiles,
   then the PE and buffer slice settings (activation and partial-sum) to every tile in TILE_MASK.
2. The wgt ingress turns the weight stream into WGT flits, one list per PE, which the PEs write into their weight
   SRAMs.
3. The ifm ingress turns the activation stream into ACT flits for the PE scratchpads, or ABUF flits for the buffer
   slices, which replay them to their PEs.
4. Each PE runs jobs. A job walks the PE's weight list once over J activation vectors and gives M0 sums, which go
   to the buffer slice over the tile's psm bus and are added into a partial-sum bank.
5. For each block and each tile in turn, the sequencer sends a DRAIN flit east on the psm mesh. The tile's buffer
   slice reads the completed bank out as OUT flits, which travel west to the egress.
6. The egress requantizes each sum to int8 and packs eight results into each output word.

Activations and weights enter at the west edge of column 0 and only travel east. Finished sums only travel west.

Flits
-----

A flit is 64 data bits and a 16-bit tag. The field functions and codes are in ``npu_pkg``.

========= ======= ==================================================================================================
tag bits  field   meaning
========= ======= ==================================================================================================
15:13     kind    0 ACT, 1 ABUF, 2 WGT, 3 CFG, 4 PSUM, 5 OUT, 6 DRAIN, 7 reserved (never sent)
12        last    final flit of a PE's weight list (WGT), of a job's sums (PSUM), of a drained block (OUT), of a
                  bank replay (ACT from the buffer slice)
11:4      dest    tile mask, bit t for tile t (ACT, ABUF, WGT, CFG, DRAIN). PSUM: index i of the sum pair. OUT: 0
3:0       unit    ACT, WGT: PE position 0..2, or 4'hF for every PE. CFG: PE position, 4'hF every PE, 4'h8 buffer
                  activation settings, 4'hA buffer partial-sum settings, 4'h9 the three routers. PSUM: sending
                  PE. OUT, DRAIN, ABUF: 0
========= ======= ==================================================================================================

A CFG flit carries in its data the register word of the same name (PE_CFG for PEs, BUF_ACT for unit 8, BUF_PSUM
for unit A, ROUTE for unit 9), as the sequencer latched it at START.

Mesh and routers
----------------

Each router (``npu_router``) builds only the ports that its network's traffic uses, as set by its ``INPUTS`` and
``OUTPUTS`` parameters. A built mesh input has a 4-entry FIFO and a bypass. A built mesh output has a register and a
credit counter. The local output register hands flits to the local bus, and the psm router's local input takes the
buffer slice's OUT flits.

======= ===================== =====================
router  inputs                outputs
======= ===================== =====================
act     west                  east, local
wgt     west                  east, local
psm     east, west, local     east, west, local
======= ===================== =====================

The north and south links, the east inputs and the west outputs of the act and wgt routers stay on the tile as
mesh ports, but nothing is built behind them. Those outputs are held low, and those inputs ignore valid and never
return a credit. The top leaves every north and south input unconnected, and the act and wgt east inputs of
column 3, so no rows are linked and no tie cell has to reach a pin on the die's edge, where no row of cells lies
(the first global routes of the top overflowed on those constant nets).

* At most one flit moves through a router per cycle. Among the inputs whose head flit finds every output it needs
  free, one is chosen round robin.
* A flit that needs several outputs is sent to all of them in the same cycle or waits. No output is held while
  another is awaited, so a fork can't deadlock on a partial reservation.
* A mesh output is free when its credit counter is not 0. The local output is free when its register is empty or
  is granted on the local bus in this cycle.
* An uncontended flit spends exactly one cycle in a router. With its FIFO empty, the input pins feed the routing
  logic and the output register directly.

Routing rule, for the router at (row, col) with ``self = 4*row + col``, and ``mask = dest``, or 8'hFF when the
network's mode is BROADCAST:

* ACT, ABUF, WGT, CFG and DRAIN go to the local output if ``mask[self]`` is set, and east if any mask bit of the
  same row at a larger column is set. They never go west, north or south.
* OUT always goes west, toward the egress. PSUM and kind 7 never enter a router. A router that receives one drops
  it and returns its credit.
* BROADCAST applies to ACT, ABUF and WGT only. CFG and DRAIN always route by their mask, so a router left in
  BROADCAST by an earlier layer delivers the next layer's configuration only to the tiles named.
* A flit whose outputs are all outside the built ones is dropped in the same way and its credit returned.

The four modes differ only in how the mask is formed, after the modes of the hierarchical mesh in "Eyeriss v2:
A Flexible and High-Performance Accelerator for Emerging Deep Neural Networks", section "Flexible and Scalable
NoC". BROADCAST sends to every tile, GROUP to the tiles of a group mask, INTERLEAVE each word to one PE position of
every tile, and UNICAST each word to one tile. In GROUP, INTERLEAVE and UNICAST the router follows the mask, so
these three modes differ only in the masks that the ingress builds. The mode of each network is set by the CFG
flit with unit 9 (data [1:0] act, [3:2] wgt, [5:4] psm) and resets to UNICAST.

The Y step of XY routing is made at injection. The ingress sends a flit into the west inputs of both
``u_tile_r0c0`` and ``u_tile_r1c0`` only when its mask names tiles in both rows, and otherwise into the row that it
names, so no router turns a flit north or south and a unicast flit reaches its tile once. A flit that entered a
row without any of its tiles would find no built output and be dropped. The area estimates below count only the
ports that are built.

Credits
-------

Every mesh link (one direction) is data, tag, valid and a credit wire back.

* The sender's output register drives data, tag and valid directly, with valid high for exactly one cycle per
  flit.
* The sender's credit counter starts at 4, the depth of the receiver's FIFO. It is decremented when a flit is
  loaded into the output register and incremented one cycle after a credit pulse arrives, since the credit input
  is registered.
* The receiver returns one registered, one-cycle credit pulse for each flit that leaves its input stage, popped
  from the FIFO or bypassed.

A credit taken at edge 0 is back in the counter at edge 3, so four credits keep a link at one flit per cycle. The
top's injection registers, credit counters and egress FIFOs run on the gated array clock, like the tiles, so both
ends of every link stop and start together and no credit pulse is lost or counted twice across the gate.

Local bus and joined ready
--------------------------

Each mesh has a tag-matching bus inside the tile (``npu_local_bus``). Masters present a valid, a flit and a
consumer match vector. Every consumer presents a registered ``space`` flag. A master is eligible when it is valid
and ``(match & ~space) == 0``, and one eligible master is granted round robin. The granted flit goes to all
consumers with the write enable ``match & {N{grant}}``, and a consumer never refuses a flit while its space is high.

==== ===================================== ===========================================================================
bus  masters                               consumers and what they take
==== ===================================== ===========================================================================
act  act router local output, buffer       PE p: ACT with unit p or 4'hF. Buffer slice: ABUF
     slice replay
wgt  wgt router local output               PE p: WGT with unit p, CFG with unit p or 4'hF. Buffer slice: CFG with
                                           unit 8 or A. Router mode register: CFG with unit 9 (always has space)
psm  each PE's PSUM output                 buffer slice: PSUM, with one space flag per PE
==== ===================================== ===========================================================================

The psm router's local output carries only DRAIN flits and goes straight into the buffer slice's one-entry drain
register, whose space flag is "register empty".

A master waits only for the consumers that its flit addresses. A full activation bank therefore never holds up the
buffer slice's replay to the PEs, which was the deadlock of a single-master bus.

The joined ready must reach the router's local output register in the same cycle, since the register may be
reloaded in the cycle in which it is granted. We keep that path short in two ways.

* The match vector is decoded from the tag when the flit is loaded into the local output register, and stored with
  it. The bus then compares no tags.
* Each consumer's ``space`` is a flop output. A consumer that accepts a flit in cycle n shows its updated space in
  cycle n + 1, so it must lower space one flit early where needed.

The joined ready is then an AND-OR of registered bits, followed by the two-way grant and the router's choice of
input. We estimate about ten gate levels from the space flops to the output register's load enable, well inside
one cycle.

PE
--

A PE (``npu_pe``) has two int8 MAC lanes, a weight SRAM, an activation scratchpad and a partial-sum scratchpad. Its
CFG word (PE_CFG) gives ``lg_m0`` (M0 = 2^lg_m0 sums per job, at most 16), J (vectors per job, at most 16) and
``enable``. A CFG also resets the PE's weight write pointer, its job state and both partial-sum halves.

**Weights.** The weight SRAM (``fakeram7_64x28`` behind ``npu_sram_sp``) holds 64 words of two pairs each, lane 0
in the low 14 bits. A pair is a signed weight and the run of zero weights before it, in the bit layout of the
weight stream (interface notes, section "Weight stream"). A WGT flit carries two words. The PE writes the first from
the bus in the cycle of the grant and the second in the next cycle, and the pointer advances by 2. The flit with
tag.last ends the list, and the word count NW is the pointer after it. The PE starts its first job only after that
flit.

**Index advance.** The PE walks words 0 to NW-1, lane 0 before lane 1. The index k starts at -1 for each job and
each pair adds ``run + 1``. Because M0 and the channel count 8 are powers of two, the pair's output entry, channel
and vector are bit slices of k:

======= =============================== ====================================================
field   bits of k                       meaning
======= =============================== ====================================================
m       ``k[lg_m0-1:0]``                 partial-sum entry of the current half
c       ``k[lg_m0+2:lg_m0]``             byte of the activation vector
v       ``k >> (lg_m0+3)``               vector of the job. A pair with v >= J is ignored
======= =============================== ====================================================

The two lanes are advanced in one stage by two chained adders (``k0 = k + run0 + 1``, ``k1 = k0 + run1 + 1``).

**Scratchpads.** The activation scratchpad is 16 x 8-bit flops in two slots of eight bytes. ACT flits fill the
slots alternately, so the slots hold consecutive vectors of the PE's stream. The act space flag is "a slot is
free". A slot is freed when lane 0 of a later word names a higher vector, and at job end every slot of the job is
freed. A word waits until the vectors that its two lanes name have arrived. The partial-sum scratchpad is 32 x
24-bit flops in two halves of 16 entries, one per job parity. Sums wrap at 24 bits.

**Lanes and collision adder.** Both lanes may name one entry in the same cycle. With M0 = 1 on a dense layer they
do so in every cycle. The entry indices are compared, and equal entries are summed with both products by one
three-input adder into a single write, so no product is lost. A write followed by a read of the same entry in the
next cycle is forwarded.

**Pipeline.** Five stages, each ending in registers:

====== ===================== =================================================================================
stage  name                  work
====== ===================== =================================================================================
1      weight read           SRAM read of the next word (stalls hold the address)
2      index advance         two chained adds, m, c, v slices, check that the named vectors have arrived
3      scratchpad read       16:1 byte selects for both lanes into the operand registers, with the weights
4      multiply              two 8 x 8 signed multiplies into the product registers, entry reads, forwarding
5      accumulate            compare entries, two- or three-input add, write back
====== ===================== =================================================================================

The operands are registered after the scratchpad read so that the multiply has a stage of its own. A flop read
ahead of the multiply in one stage needs about 950 ps at SS against 862 ps available, or more SLVT cells than the
specification's limit allows.

**Partial-sum drain.** At job end the half goes to the drain, which sends ``ceil(M0/2)`` PSUM flits. Flit i holds
entry 2i, sign-extended, in data[31:0] and entry 2i + 1 in data[63:32] (0 when M0 = 1). Its tag is ``{PSUM, last
on the final flit, dest = i, unit = PE position}``. Each entry carries a fresh bit, cleared as it is drained, so the
half reads as zero at the start of its next job. The next job starts at once in the other half and stalls only if
that half is still draining. The PE's output registers present the flit on the psm bus, and a granted flit leaves
in that cycle. Synthesis puts the PE's registers that share a load enable behind clock gates, whose test enable is
``scan_en``.

Buffer slice
------------

The buffer slice (``npu_buffer_slice``) keeps activation tiles for replay and accumulates finished sums.

**Activations.** Two ``fakeram_256x64`` behind ``npu_sram_sp`` form a ping-pong. ABUF flits are written at
addresses 0 to ``fill_len - 1`` of the filling bank. The bank is then full, and filling moves to the other bank as
soon as that one is free (ABUF space is low meanwhile). A full bank is replayed while the other fills.

**Replay address.** For position p = 0..P-1 and tap t = 0..T-1 the slice reads address
``p + (t / KW) * row_stride + (t % KW)`` and sends the word to every PE of the tile as an ACT flit (unit 4'hF,
last on the final read). KW is not a power of two in general, so the slice keeps a tap column and a tap row
counter and adds ``row_stride`` when the column wraps, instead of dividing. After the final read the bank is free.

**Accumulation.** Two ``fakeregfile_128x64`` behind ``npu_sram_1r1w`` hold two 32-bit sums per word. A PSUM flit
with pair index i from PE p, in job j of the current block, adds to sum index
``s = (sum_pes ? j*M0 : (j*3 + p)*M0) + 2i`` of word ``s >> 1``. For M0 >= 2 both lanes take the flit's two sums,
and for M0 = 1 only lane ``s & 1`` takes data[31:0]. The read-modify-write takes one flit per cycle, and a write
that meets a following read of the same word is forwarded.

**Block completion.** The slice counts jobs per PE. When every PE has sent B jobs into a bank (a job's last PSUM
carries tag.last), the bank is complete, and the PEs go on into the other bank if it is free. Otherwise the psum
space of a PE that has finished its B jobs stays low. Both banks are cleared for 128 cycles after reset, with psum
space low. If the array gate closes before the clear ends, the clear goes on when the first layer opens it.

**Drain.** A DRAIN flit waits in the drain register. With a drain pending and the oldest complete bank present, the
slice reads words 0 to W-1, ``W = ceil(B * (sum_pes ? 1 : 3) * M0 / 2)``, writes each back to zero, and sends it
as an OUT flit (last on word W-1) into the psm router's local input. The bank is then free and the drain register
empties. The read side drains one bank while the write side accumulates into the other, each on its own macro.

Top units and the layer run
---------------------------

================== ========== =====================================================================================
unit               clock      job
================== ========== =====================================================================================
``npu_clock_root`` root       PLL and scan clock mux, array and register clock gates, forwarded clocks
``npu_reset_ctrl`` both       reset synchronizers, core reset held until the PLL locks
``npu_axi_regs``   clk_axi    AXI4-Lite slave, registers, status, lock synchronizer, irq
``npu_sequencer``  clk_core   configuration flits, drain order, array clock enable
``npu_ingress`` x2 clk_array  ``u_ingress_ifm`` and ``u_ingress_wgt``, stream words to flits, injection into rows
``npu_egress``     clk_array  OUT flits from both rows, requantization, output stream
``npu_pll``                   black box with the project's own LEF and Liberty views
================== ========== =====================================================================================

**Sequencer.** On START (ignored while busy) the sequencer opens the array clock gate, waits 2 cycles and sends the
CFG flits through the wgt injection in this order: the routers (unit 9) with dest = 8'hFF, then every PE (unit F),
buffer unit 8 and buffer unit A, each with dest = TILE_MASK. It waits 16 cycles after the last of them and then
opens both ingresses.

The router modes go first and to all eight tiles, so that no tile keeps a BROADCAST mode from an earlier layer and
no mode write can race the layer's first ACT flit. The mode register always has space, so the unit-9 flit is never
held at a tile's local bus. On the mesh, which is idle at START, it sets the last column's modes about 6 cycles
after its injection, well before the ingresses open. For each block b and each tile t in ascending order over
TILE_MASK, it sends one DRAIN flit (dest one-hot t) into that tile's row on the psm mesh and waits until the egress
has taken the block's last OUT flit. The output order is therefore fixed by the layer and never by mesh timing.
When both ingresses are done, every credit counter has been full for 2 cycles, the egress is empty and
``ofm_out_valid`` is low, the sequencer closes the gate, sets DONE and pulses irq if enabled. It drops its busy
signal as it raises the end pulse, and the register block reads the pulse as busy too, so STATUS.BUSY stays 1 up to
the register clock edge that sets DONE and a START written at that edge is ignored.

The drain command travels east on the psm mesh, which carries nothing else eastward. On the wgt mesh it could wait
behind weights of the next layer that wait for PE space, which waits for that very drain.

**Ingress.** A stream word is captured in the ingress register, turned into a flit, and sent in one cycle to the
injection registers of every row that its mask names, or waits. The injection registers are the link outputs
toward the west inputs of ``u_tile_r0c0`` and ``u_tile_r1c0``. The wgt ingress consumes each list's header word.

**Egress.** The egress takes OUT flits from the psm west outputs of ``u_tile_r0c0`` and ``u_tile_r1c0`` through
two link FIFOs, takes each flit's two sums lane 0 first, requantizes them (shift with round half up, ReLU, int8
saturation) and packs eight results into an output word.

Row-stationary mapping
----------------------

The sequencer supports the Row-Stationary Plus (RS+) dataflow of "Eyeriss v2: A Flexible and High-Performance
Accelerator for Emerging Deep Neural Networks", section "Flexible Dataflow". Our PE's inner loop follows the RS+
weight index ``inx_w[0] = m0 + c0*M0 + r0*C0*M0``. The PE's index ``k = m + c*M0 + v*8*M0`` is that index with
C0 = 8 (one activation word), the filter taps flattened into r0 = v, and M0 a power of two. Outside the PE, output
pixels are jobs (temporal), output channels are spread over PEs and tiles (spatial), and channel groups can be
spread over the three PEs of a tile and added in the buffer slice (``sum_pes``).

**A dense 3x3 layer with C = 8 and M = 24.** The 24 output channels go one to each PE, so M0 = 1 and PE p of tile t
computes channel 3t + p.

* A job is one output pixel. Its J = 9 vectors are the nine taps (r, s) of the window, each one input pixel with
  its 8 channels in one word, so v = 3r + s and c is the channel.
* The PE's list is its filter's 72 weights with run 0, in 36 words, sent as 18 flits behind one header. The
  weight stream is 24 such lists, 456 words.
* Each ifm word is broadcast to all 24 PEs, 9 words per output pixel. A 16 x 16 output needs 2,304 words, or 864
  with the buffer slice (fills of three 18-word input rows, P = 16, T = 9, KW = 3, row_stride = 18).
* A job takes 72 pairs over two lanes, 36 cycles. Both lanes name entry 0 in every cycle, so the collision adder
  works in every cycle.
* A block of B = 16 jobs is one output row and fills W = 16 * 3 / 2 = 24 bank words per tile. BLOCKS = 16.

**Expected MAC utilization of a 16 x 16 output layer.** The layer has 256 * 24 * 72 = 442,368 MACs, or 9,216
cycles at 48 MACs a cycle. These figures are estimates from this plan.

* Weight load. A PE writes one SRAM word a cycle, so it takes a flit every second cycle. The 24 lists follow each
  other on one path, and the last PE has its weights after about 24 * 36 = 864 cycles. Every PE holds two
  vectors until then, so the broadcast waits for the slowest PE. The broadcast latency and the PE pipeline add
  about 13 cycles.
* Compute. 256 pixels at 36 cycles a pixel, 9,216 cycles. The network delivers a vector every 4 cycles against a
  capacity of one flit a cycle, and each PE refills a freed slot within 3 cycles, so the PEs do not wait.
* Drain tail. Each tile's drain takes W = 24 words plus about 10 cycles for the DRAIN flit to arrive and the first
  OUT flit to return, about 34 cycles, or 272 for the eight tiles. This is below the 576 cycles of a block's
  compute, so earlier blocks drain under the next block. Only the last block's drain, and a few egress cycles,
  follow the last job.

That is about 864 + 13 + 9,216 + 276 = 10,369 cycles, and 442,368 / (48 * 10,369) = 89%, against the 75% that the
specification asks for. The weight load is the largest loss. The workload run of the testbench measures the figure
(``FIGURE mac_util_pct``) over the design's 2 * 8 * ``PES_PER_TILE`` MAC slots, and it gave 89.7% (10,279 cycles
from the first input to the last output handshake) on the RTL.

Broadcast latency
-----------------

We count from the edge at which an ifm or wgt word is handshaken, as edge 1, to the edge that writes the farthest
tile's PE scratchpad, with no contention on the way.

====================================================== ======
register loaded                                        edge
====================================================== ======
ingress register (the handshake edge)                  1
injection register toward ``u_tile_r0c0`` and ``r1c0`` 2
router of column 0, east output register               3
router of column 1, east output register               4
router of column 2, east output register               5
router of column 3, local output register              6
PE scratchpad, written from the local bus              7
====================================================== ======

The count is 7 cycles, against the specification's limit of 8. The second word of a WGT flit is written at edge 8.
Every added register on this path costs the margin, so broadcast flits go to the PE scratchpads directly and never
through the buffer slice. The white-box broadcast simulation probes the scratchpad writes of the farthest tile.

Floorplan
---------

**Tile.** The first synthesis at four PEs gave 62,885 cells, which set the tile at three PEs (run record of the
first tile synthesis). The three-PE tile synthesized to 58,420 cells and 9,027 um2 with its seven macros (run
synth-tile-pes3-speed). The macros take 2,230 um2 (3 x 14.63 x 6.0, 2 x 16.72 x 42.0 and 2 x 8.36 x 33.6).
Utilization is counted as cells (taps, clock tree and repair buffers included, fill and decap not) plus macros
over the core area, and the target is 53% on the routed tile. The first routed tile (run route-tile-pes3-141-b)
held 7,821 um2 of cells at 141.48 um, so the outline is 139.86 um square, a whole number of rows and sites, with a
137.70 um core (18,961 um2) that these cells and macros fill to 53%. Release 1.1 clocks the flops through gates and
splits each gate by place (run route-tile-clones): its routed tile holds 6,638 um2 of cells and taps, so the
outline is 130.68 um square with a 128.52 um core (16,517 um2), filled to 53.7%.

============================================ ========== ============ =====================
stage                                        cells      utilization  run
============================================ ========== ============ =====================
placed, scan flops stitched into 4 chains    58,433     50.4%        route-tile-pes3-140
after the clock tree and hold repair         59,337     51.8%        route-tile-pes3-140
routed                                       62,100     52.9%        route-tile-pes3-140
============================================ ========== ============ =====================

The clock tree added 484 buffers and hold repair 2,454 buffers, most of them at the SRAM data inputs and on the
scan paths.

* The routers sit at the centre and the mesh pins at the middle of each edge, act in the middle with wgt and psm
  either side. An edge has 492 mesh pins. On every second M4 track on the west and east edges they took about
  48.5 um of the 63.7 um between the corner banks of release 1.0's 139.86 um tile, and on the north and south edges they use every second M5
  track.
* The activation banks stand in the north-west and south-west corners and the partial-sum banks in the north-east
  and south-east corners. Each PE takes one quadrant around the routers, with its weight SRAM beside it. Every SRAM
  has its pin edge toward the logic.
* ``clk`` is at the middle of the west edge, ``scan_in`` on the west edge and ``scan_out`` on the east edge.
* Routing uses M1 to M6, and the power pins are on M6.

**Top.** The tiles are placed in R0 in two rows of four, with 10.008 um channels (the first step of the 0.048 um
track grid at or above 10 um, so the tiles' pins stay on track) and 5.04 um die margins. Row 0 is the southern row,
so row 1 is north of it. ``scripts/top_outline.py`` derives the die from the tile's side, and the top's floorplan
stops on a die that does not fit the tile.

* The array is 4 * 130.68 + 3 * 10.008 = 552.74 um wide and 2 * 130.68 + 10.008 = 271.37 um high. With the
  margins and a whole number of rows the die is 281.52 um high, and a 2.3:1 rectangle makes it 647.496 um wide
  (182,283 um2).
* That leaves 89.712 um west of column 0: the 5 um margin, about 75 um for the top logic and a 10 um channel. Outside
  the PLL keep-out the column offers about 75 * 271 - 55 * 55 = 17,300 um2. Release 1.0's top took 2,313 to 2,381 um2
  of cells (run route-top-seventh), so routing and the clock root have room.
* The channels are 10 um, under the 12 um limit. They carry the links straight across between facing pins, the
  clock tree's buffers and wires, and the scan returns. The links need no pipeline register, since one register per
  hop is all the 8-cycle broadcast allows.
* The PLL body (40 x 40 um) is placed at (10, 10) inside a 60 x 60 um keep-out from the die corner, covered by a
  placement blockage and a routing blockage that leaves gaps only for the PLL's own nets. Our LEF puts
  ``CLKOUT`` and ``LOCK`` on the PLL's east edge, toward the clock root, and ``REFCLK``, ``EN`` and ``MULT`` on
  its south edge.
* The stream, ``stream_clk`` and scan pins (222) sit on the west edge above the keep-out. The AXI pins, ``irq`` and
  ``rst_n`` (110) sit on the south edge between the PLL's ports and the east edge of ``u_tile_r0c0`` (x = 220.392 um),
  where they need about 11 um on every second M5 track. The PLL's eight ports sit on the south edge just east of the
  keep-out, 1 um apart from x = 62 um. Each has its port buffer beside it, since no cell may stand in the keep-out,
  and the buffers' outputs, the nets of the PLL's own pins, run west along an M4 gap under the PLL and up an M5 gap
  to its south pins.
* The bumps keep their 50 um pitch, centred on the die: 63 for VDD and 64 for VSS outside the keep-out (release
  1.0: 76 and 77), and two for VDDPLL over the PLL.

=============================== ==========================================================
object                          box (um)
=============================== ==========================================================
die                             (0, 0) to (647.496, 281.52)
PLL keep-out                    (0, 0) to (60, 60)
PLL body                        (10, 10) to (50, 50)
top logic                       x 5.04 to 79.704, y 5.04 to 276.48, outside the keep-out
``u_tile_r0c{col}``             x 89.712 + 140.688 col, y 5.04, 130.68 x 130.68
``u_tile_r1c{col}``             x 89.712 + 140.688 col, y 145.728, 130.68 x 130.68
vertical channels               x 79.704 + 140.688 col to 89.712 + 140.688 col
horizontal channel              y 135.72 to 145.728
=============================== ==========================================================

Clocks
------

======================= ===================================== ========= ============
clock                   source                                period    modes
======================= ===================================== ========= ============
``clk_core``            PLL output ``u_pll/CLKOUT``           909 ps    func
``clk_core_fwd``        ``clk_core`` on port ``stream_clk``   909 ps    func
``clk_axi``             gate on ``clk_core``, edges 1, 2, 5   1818 ps   func
``clk_axi_fwd``         ``clk_axi`` on port ``s_axi_aclk``    1818 ps   func
``clk_ref``             port ``pll_ref_clk``, asynchronous    10 ns     func, shift
``clk_scan``            port ``scan_clk``                     10 ns     func, shift
``clk_scan_stream_fwd`` ``clk_scan`` on port ``stream_clk``   10 ns     shift
``clk_scan_axi_fwd``    ``clk_scan`` on port ``s_axi_aclk``   10 ns     shift
======================= ===================================== ========= ============

Uncertainty is 27 ps for setup, jitter included, and 8 ps for hold on every clock. In shift mode ``test_mode``
selects ``scan_clk`` at the root mux, ahead of everything else, and opens the register clock gate, so every flop
shifts on one clock. In func mode ``clk_scan`` is blocked at the mux and times only the scan ports.

**Stream clock.** ``stream_clk`` is the ungated ``clk_core``, taken from the root mux output. The constraints
define ``clk_core_fwd`` on the port and time the stream ports against it at the pin: 455 ps of input delay and
410 ps of output delay, hold included, so that the SoC launches and captures them at its own edge. The clock tree
hangs the port's buffer on the branch of the core registers' tree whose arrival comes nearest the stream registers'
mean (finding V4 of the CAPERS-NPU design review). In shift mode both forwarded clocks carry the scan clock and are
generated clocks on their ports (``clk_scan_stream_fwd``, ``clk_scan_axi_fwd``). No port counts from them in that
mode: every port is held to half the scan period from the scan clock's mean arrival at the registers.

**Array clock gate.** The array branch (``clk_array``) is ``clk_core`` behind one ICG at the root
(``npu_clock_gate``, test enable from ``test_mode``). It is not a separate clock in the constraints. It drives the
tiles and the top's mesh side: the ingresses, injection registers, credit counters and the egress. The AXI
registers, the sequencer, the reset logic and the root stay on the ungated branch, and between frames only that
branch toggles. The enable is forced on while the core reset is asserted and for 16 cycles after it, so that the
synchronous resets see clock edges. Otherwise the sequencer controls it as described above. The enable register
sits beside the gate and is clocked ahead of the tree, so its path to the ICG keeps a full cycle. The clock gates
that synthesis inserts in the tiles come on top.

**Register clock.** ``clk_axi`` is ``clk_core`` behind a second ICG at the root whose enable follows ``axi_phase``,
which toggles on every core edge, so the gate passes every second core pulse. It rises with a core rising edge,
falls with the next core falling edge and rises again two core cycles later, which the constraints write as
``-edges {1 2 5}``. The high time is one high phase of the PLL output, not half of the 1818 ps period. The PLL's
views carry no duty cycle, and its model and ``clk_core`` in the constraints are at 50%, so the high time is
454.5 ps at ``pll_cfg_mult`` = 11, less the distortion of the tree and the pad driver. That distortion is read from
the routed top.

``axi_phase`` is cleared at once while ``pll_cfg_en`` is low and held low while the synchronized PLL lock
(``lock_core``) is low, so the gate's latch holds 0 at the PLL's first edge. ``s_axi_aclk`` therefore has no edge
before the lock and stops while ``pll_cfg_en`` is low. Neither reset stops it, since the SoC's AXI
master runs on ``s_axi_aclk``. A register clock edge needs ``lock_core`` high at the core edge before it, and the
PLL drops LOCK only when ``pll_cfg_en`` falls, which also stops CLKOUT. Every completed read therefore returns
STATUS.PLL_LOCK = 1. The bit is kept for software that polls the block after configuring the PLL, since a read
issued before the lock completes only once the clock runs.

**Clock tree.** The root (mux, both ICGs and their enable registers) stands just outside the keep-out, level with
the PLL's clock pin at about (62, 14). From there a trunk runs north through the west column to the horizontal
channel and east along it to the centre of an H-tree at x = 315.0. The H-tree branches at x = 165.1 and x = 464.9
to four leaves in the channels west of each tile column (x = 90.1, 240.0, 389.9 and 539.8, all at y = 149.9). Each
leaf splits north and south by about 75 um to the west-edge clock pins of the two tiles of its column. All eight tile
pins see the same wire, about 300 um from the H-tree centre. The H-tree buffers are placed by script in the channels, at the branch points and at equal steps.

The top's own registers are balanced to the tile pin latency plus the tile's internal insertion, read from the
tile's timing view. That matters most for the link registers toward column 0, whose skew against the tiles' port
registers eats into the links' 45 ps. Both levels' skew and insertion across the eight tiles are measured by the
project's own scripts.

Port budgets
------------

* Stream ports: 455 ps input delay and 410 ps output delay against ``clk_core`` at the mean register arrival, which
  leaves 427 ps and 472 ps inside after uncertainty. AXI ports and ``irq``: 730 ps each way against
  ``s_axi_aclk``. Drivers are BUFx4_ASAP7_75t_L and loads 10 fF.
* Tile ports: every output comes straight from a register and gives 75% of the period (682 ps) to the outside.
  Every input may arrive at 30% (273 ps). The 5% between them (45 ps) covers the 10 um channel and the skew between
  neighbouring tiles. The top's link registers keep the same budgets toward column 0.
* Tile ``rst_n``: arrives by 70% of the period, since it feeds only one register at the tile's pin, whose output
  is the tile's internal reset. Each tile's ``rst_n`` is driven by its own reset register in the top, placed beside
  the tile, so the long net from the synchronizer (about 570 um to column 3) is a full-cycle path between
  registers. The chain is given under Resets.
* Tile hold is repaired with 10 ps beyond the limit, since flat timing reads hold inside a block 4 to 6 ps worse
  than the block alone.
* SLVT at most 32% of cells at each level and over the whole design. Flops and clock buffers are LVT, and RVT is
  used where slack allows.

Power grid and bumps
--------------------

The static IR-drop limit of 3% is split into 1.0% for the tile and 2.0% for the top, since the drops of the two
levels add. At 0.63 V that is 6.3 mV and 12.6 mV. The top's 2.0% also binds ``VDDPLL``, whose own limit is 2%.
Power for IR is taken at SS, with the macros at 1.6 mW (256x64), 1.2 mW (128x64) and 0.3 mW (64x28), which is
6.5 mW a tile, and the PLL at 3 mW. We estimate about 200 mW for the whole block on 0.211 mm2 (not measured).

* The tile has M1 rails and straps up to M6, where its power pins are.
* The top has M8 and M9 straps over the whole die and M7 straps that tie them to the tiles' M6 pins. The core
  straps stop at the PLL keep-out. The M8 and M9 straps are 2.0 um wide on an 8 um pitch for each rail pair; at
  1.6 um the first routed top read 2.054% of VSS drop at tile r0c3 against the 2% limit (run route-top-first).
* Bumps are modelled as ``power.sources`` on M9, one array per rail on a 50 um pitch. Each bump is a set of feed
  points on the straps under its 16 um pad, which reads about 1.3% in a like case, where one point per bump reads
  about 2.5%. Bump pitch and strap width are the levers if the top misses.
* ``VDDPLL`` is fed only by its own two bumps, placed directly above the PLL body off the regular pitch. It draws
  3 mW, about 4.8 mA.
* The core straps, VSS included, stop at the keep-out, so a VSS ring inside the keep-out joins the PLL's ground
  pins to core VSS in metal.
* The drop is reported for VDD, VSS and VDDPLL at both levels.

Scan
----

Each tile has 4 chains. Chain i of a row enters ``scan_in[i]`` of column 0, leaves ``scan_out[i]`` on the east edge
into ``scan_in[i]`` of the next column, and returns from column 3 along the horizontal channel to the top. The top
has 10 chains in all: ``scan_in[3:0]`` for row 0, ``[7:4]`` for row 1 and ``[9:8]`` for its own flops.

* A row chain holds about 4 * 1,600 = 6,400 flops and a top chain about 1,250 (estimates), so a load takes about
  64 us at 100 MHz.
* The flow swaps flops for SDFH cells of the same drive and threshold voltage and stitches them by location.
  Synchronizer flops stay out of the chains.
* In shift mode ``test_mode`` and ``scan_en`` are high, and ``rst_n`` and ``s_axi_aresetn`` are held high.
  ``test_mode`` selects ``scan_clk`` and opens the top's clock gates, and the tiles' clock gates open on ``scan_en``.
* The scan ports stand in the RTL (``scan_out`` driven 0) and are listed as inserted.

Resets
------

``rst_n`` resets the core and array domains, and ``s_axi_aresetn`` the register interface. Each pin has its own
two-flop synchronizer (``npu_sync``) in ``npu_reset_ctrl``, and each domain's ready and valid outputs are ANDed
with its synchronizer output (the core domain's also with its array reset registers, below). Flops use synchronous
reset, since ASAP7 has no scan flop with an asynchronous reset. Only the synchronizers, ``axi_phase`` (cleared
while ``pll_cfg_en`` is low) and ``core_open`` (cleared while ``lock_core`` is low) have asynchronous clears.

* While the PLL lock, synchronized on ``clk_core``, is low, a low reset pin clears its synchronizer at once, so the
  ports close without a clock. The lock synchronizer is cleared while ``pll_cfg_en`` is low, and the core domain is
  held in reset while the lock is low.
* Once the PLL has locked, both edges of each reset pass the synchronizer. The ready and valid outputs drop before
  or in the cycle in which the logic behind them enters reset, so no handshake completes with half the logic
  cleared and no running flop is disturbed between clock edges. The PLL loses lock only when ``pll_cfg_en`` falls,
  which the SoC does only with ``rst_n`` asserted.

**Core reset chain.** Edge n is the first ``clk_core`` edge that samples ``rst_n`` low, and edge m the first that
samples it high again. With the array clock running, the registers of ``npu_reset_ctrl`` and the tiles change as
follows.

============================================= =========== ================ ================
register                                      clock       low after edge   high after edge
============================================= =========== ================ ================
synchronizer output ``core_reset_n`` (FF2)    clk_core    n + 1            m + 1
``array_delay``                               clk_array   n + 2            m + 2
``array_reset_n``                             clk_array   n + 3            m + 3
``tile_reset_n[t]``, one per tile             clk_array   n + 2            m + 2
register at each tile's ``rst_n`` pin         tile clk    n + 3            m + 3
============================================= =========== ================ ================

* ``core_reset_n`` sets STATUS.CORE_RESET and forces the array clock gate open through ``array_request`` and the
  gate's enable register.
* ``core_running``, the AND of ``core_reset_n``, ``array_delay`` and ``array_reset_n``, masks ``ifm_in_ready``,
  ``wgt_in_ready``, ``ofm_out_valid``, STATUS.BUSY and the setting of DONE, and clears a START request. It falls
  after edge n + 1 and rises after edge m + 3, two array edges after ``core_reset_n``, so these stay closed until
  the core logic has been reset, for every allowed reset length and with the gate open or closed at edge n.
* ``array_reset_n`` resets the sequencer (on ``clk_core``) and the top's mesh side (ingresses, injection registers,
  credit counters and egress). The register at each tile's pin resets that tile. All of them are cleared at edge
  n + 4 and run again from edge m + 4, so both ends of every link leave reset at the same edge and the credit
  counters agree. ``array_delay`` and the eight ``tile_reset_n`` registers are kept apart in synthesis, and each
  ``tile_reset_n`` register is placed beside its tile.
* AWREADY and WREADY take ``core_reset_n`` through ``core_open``, a register on ``clk_axi`` that ``lock_core``
  clears. They fall at the first ``s_axi_aclk`` edge from n + 2 that samples ``core_reset_n`` low, so the last write
  completes at edge n + 3 at the latest, before the core logic is cleared. They rise at the first ``s_axi_aclk``
  edge from m + 2, also after a PLL restart with ``rst_n`` low, so no write completes while the core logic is held
  in reset. A write already taken is still answered.
* If the array gate was closed at edge n (an idle block), the enable register sets it at edge n + 2 and the first
  ``clk_array`` edge is n + 3. The chain's ``clk_array`` registers then fall one edge later, and the core logic is
  cleared at edge n + 5. Nothing behind the ports runs in that case, and the release is at m + 4 either way, since
  the gate is held open from n + 3 until 16 cycles after ``array_reset_n`` rises.
* A pin sampled low by a single edge (m = n + 1) with the gate closed reaches no ``clk_array`` register, and one
  with the gate open may be missed by ``core_open``. A pulse of exactly two core periods can give m = n + 1 when
  both of its edges fall in the synchronizer's setup and hold window. The interface notes therefore require
  ``rst_n`` to stay low for at least three core periods (2727 ps at ``pll_cfg_mult`` = 11), which gives m >= n + 2.

The interface notes state what each reset alone does at the ports.

Protocol models
---------------

The mesh protocol is model-checked in Murphi ahead of the router RTL, at the smallest size at which requests
collide.

* ``mesh_messages`` is a message model of a 2 x 2 array with 2-entry FIFOs and two credits per link. Its three
  scenarios cover the injection fork and router forks, the two-master local bus with the joined ready, and the drain
  path with the egress and the array clock gate. A message that a state doesn't expect is an error. It checks that
  credits are conserved, that each flit reaches each addressed tile once and in order, that one drain is outstanding
  at a time, and freedom from deadlock.
* ``router_pipeline`` follows one router cycle by cycle: the FIFO bypass and its credit, the all-or-nothing fork,
  the drop of a PSUM with its credit, the credit counter with its registered credit input, and the local output
  register that is reloaded in the cycle of its grant.

Switches put back faults, and each of these runs must give a counterexample:

* a unicast injected into both rows, delivered twice through the Y step (finding R5 of the CAPERS-NPU design
  review),
* a single-master act bus, which never frees a full bank (R6),
* the top's mesh side on the ungated clock together with a quiescence rule that doesn't wait for full credit
  counters, which loses a credit pulse at the closed gate (R2),
* ``ofm_out_valid`` left out of the quiescence rule, where the SoC takes the held word twice,
* a ready that is not joined, which writes a PE without space,
* no credit for a bypassed flit (``router_pipeline``).

Neither half of the R2 fault loses a credit alone. With the mesh side gated, the frozen pulses are counted when the
gate opens again, and with the full quiescence rule no pulse is in flight when it closes. We keep both, so that no
single fault loses a credit.

The models leave out the data values, the PE and buffer slice internals (consumers are modelled by their space
flags) and two of the four tile columns. Both were written for the router as first planned, with the Y step and a
north input. The design builds neither, so the R5 counterexample shows the fault of the earlier routing, and the
contention of ``router_pipeline``'s two inputs for the local output does not occur in the act and wgt routers,
which have one input. ``make model`` runs them outside CI.

Verification
------------

A Python reference model gives bit-exact layer outputs and the test vectors in ``tests/cases``. The self-checking
top testbench, written from this specification and the interface notes, compares every output word with the
model. Its workload run is the dense 3x3 layer above and prints ``FIGURE mac_util_pct``. It also gives the activity
for power, with an idle window after the layer for the idle-power figure. The project's own scripts measure what
the sign-off command does not: utilization, channels, aspect ratio, skew and insertion across tiles, SLVT share,
idle power, the PLL keep-out, scan shift through every chain, four-state reset and flat timing across both levels.
