CAPERS-NPU ports and registers
==============================

CAPERS-NPU runs one convolution layer at a time. Software writes the layer's description into the AXI4-Lite
registers and writes START. The SoC then streams weights and input activations into the two 64-bit input ports,
and the block returns int8 results on the 64-bit output port. A layer ends when its last result has left the
output port, which sets STATUS.DONE and pulses ``irq``.

The block makes its own clocks. The PLL multiplies the 100 MHz reference to the 1.1 GHz core clock, which is
forwarded on ``stream_clk`` for the SoC's stream logic. The register clock is the core clock divided by two and is
forwarded on ``s_axi_aclk``, so the SoC's AXI master runs on it. Every synchronous port is sampled and launched on
the rising edge of its forwarded clock.

Clocks
------

=============== ====================================== ========= ==========================================
port            source                                 period    notes
=============== ====================================== ========= ==========================================
``stream_clk``  ungated core clock (``clk_core``)      909 ps    stream ports, PLL output before lock
``s_axi_aclk``  ``clk_core`` divided by 2              1818 ps   AXI ports and ``irq``, while locked
``pll_ref_clk`` SoC reference, asynchronous            10 ns     PLL input only
``scan_clk``    tester                                 10 ns     shift mode only
=============== ====================================== ========= ==========================================

``stream_clk`` carries whatever the PLL gives from the moment ``pll_cfg_en`` rises, and its frequency is only
guaranteed once the PLL has locked. ``s_axi_aclk`` runs while the PLL's lock, synchronized on the core clock, is
high, and has no edge before that lock. It starts a few core cycles after the first lock and stops while
``pll_cfg_en`` is low. Neither reset stops it. In test mode (``test_mode`` high) both forwarded clocks carry
``scan_clk``.

The register clock is made by a clock gate that passes every second core pulse. Its rising edges are core rising
edges, which is what keeps the two domains synchronous, and its high time is one high phase of the PLL output out
of 1818 ps. The PLL's model and the constraints take a 50% duty cycle (its views give none), so the high time is 454.5 ps at ``pll_cfg_mult`` = 11 (a 25% duty
cycle at the port), less the distortion of the clock tree and the pad driver. The SoC's AXI master must accept that
high time. The distortion is not yet measured, so the minimum high time at the pin is given once the routed block
has been timed.

Top ports
---------

All widths are in bits. Stream ports are timed against ``stream_clk`` and the AXI ports and ``irq`` against
``s_axi_aclk``. The PLL pins lie under the PLL on the south edge and go straight to it.

========================= ==== ===== ====== ============== ====================================================
port                      dir  width edge   clock          meaning
========================= ==== ===== ====== ============== ====================================================
``ifm_in_data``           in   64    west   stream_clk     input activation word
``ifm_in_valid``          in   1     west   stream_clk     ifm word offered
``ifm_in_ready``          out  1     west   stream_clk     ifm word taken when valid and ready
``wgt_in_data``           in   64    west   stream_clk     weight header or weight flit word
``wgt_in_valid``          in   1     west   stream_clk     weight word offered
``wgt_in_ready``          out  1     west   stream_clk     weight word taken when valid and ready
``ofm_out_data``          out  64    west   stream_clk     eight int8 results
``ofm_out_valid``         out  1     west   stream_clk     result word offered
``ofm_out_ready``         in   1     west   stream_clk     result word taken when valid and ready
``stream_clk``            out  1     west   (clock)        forwarded ungated core clock
``scan_clk``              in   1     west   (clock)        shift clock, selected by ``test_mode``
``test_mode``             in   1     west   static         1 selects ``scan_clk`` and opens the top's clock gates
``scan_en``               in   1     west   scan_clk       1 shifts the scan chains and opens the tiles' clock gates
``scan_in``               in   10    west   scan_clk       chain inputs
``scan_out``              out  10    west   scan_clk       chain outputs
``s_axi_aclk``            out  1     south  (clock)        forwarded register clock
``s_axi_aresetn``         in   1     south  asynchronous   register interface reset, active low
``s_axi_awaddr``          in   12    south  s_axi_aclk     write address
``s_axi_awvalid``         in   1     south  s_axi_aclk
``s_axi_awready``         out  1     south  s_axi_aclk
``s_axi_wdata``           in   32    south  s_axi_aclk     write data
``s_axi_wstrb``           in   4     south  s_axi_aclk     byte enables, bit n for bits [8n+7:8n]
``s_axi_wvalid``          in   1     south  s_axi_aclk
``s_axi_wready``          out  1     south  s_axi_aclk
``s_axi_bresp``           out  2     south  s_axi_aclk     always OKAY (0)
``s_axi_bvalid``          out  1     south  s_axi_aclk
``s_axi_bready``          in   1     south  s_axi_aclk
``s_axi_araddr``          in   12    south  s_axi_aclk     read address
``s_axi_arvalid``         in   1     south  s_axi_aclk
``s_axi_arready``         out  1     south  s_axi_aclk
``s_axi_rdata``           out  32    south  s_axi_aclk     read data
``s_axi_rresp``           out  2     south  s_axi_aclk     always OKAY (0)
``s_axi_rvalid``          out  1     south  s_axi_aclk
``s_axi_rready``          in   1     south  s_axi_aclk
``irq``                   out  1     south  s_axi_aclk     one-cycle pulse at layer end when CTRL.IRQ_EN is 1
``rst_n``                 in   1     south  asynchronous   core and array reset, active low
``pll_ref_clk``           in   1     south  (clock)        100 MHz reference
``pll_cfg_en``            in   1     south  static         PLL enable
``pll_cfg_mult``          in   6     south  static         multiplier, 11 for 909 ps
========================= ==== ===== ====== ============== ====================================================

The AXI4-Lite port has no ``awprot`` or ``arprot``. The interconnect drops them, since the block has no use for
them. The core period is 10 ns / ``pll_cfg_mult``, and values 1 to 11 are allowed (11 gives the 909 ps that the
block is timed for). ``pll_cfg_mult`` is changed only while ``pll_cfg_en`` is low. The PLL's lock comes 64 reference
cycles after ``pll_cfg_en`` rises.

Registers
---------

Registers are 32 bits wide and selected by ``awaddr[11:2]`` or ``araddr[11:2]``, so the two low address bits are
ignored. Byte enables are honoured per byte. Bits not listed read 0 and ignore writes. Unmapped addresses read 0
and ignore writes. Every response is OKAY. All RW fields reset to 0 on ``s_axi_aresetn``, and ``rst_n`` leaves
every register as it is.

======= ============= ======= ====================================================================================
address name          access  fields
======= ============= ======= ====================================================================================
0x000   CTRL          RW      [0] START: writing 1 starts a layer, reads 0. [1] IRQ_EN
0x004   STATUS        RO, W1C [0] BUSY. [1] DONE, set at layer end, cleared by writing 1. [2] PLL_LOCK.
                              [3] CORE_RESET, 1 while the core domain is in reset
0x008   ID            RO      32'h4E50_5501
0x00C   CYCLES        RO      core cycles of the last layer (see below), 0 after ``s_axi_aresetn``
0x010   PE_CFG        RW      [2:0] ``lg_m0`` (0..4, M0 = 2^lg_m0 outputs per job). [7:4] ``vectors_m1``
                              (J - 1, J = 1..16 vectors per job). [16] ``enable``
0x014   BUF_ACT       RW      [0] ``act_buffered``. [9:1] ``fill_len`` (1..256). [17:10] ``positions_m1`` (P - 1).
                              [21:18] ``taps_m1`` (T - 1). [23:22] ``kernel_w_m1`` (KW - 1). [31:24] ``row_stride``
0x018   BUF_PSUM      RW      [6:0] ``block_jobs_m1`` (B - 1). [7] ``sum_pes``. [10:8] ``lg_m0``. [11] ``psum_enable``
0x01C   ROUTE         RW      [1:0] act mode. [3:2] wgt mode. [5:4] psm mode. Codes: 0 BROADCAST, 1 GROUP,
                              2 INTERLEAVE, 3 UNICAST
0x020   IFM_CFG       RW      [0] kind (0 ACT, 1 ABUF). [2:1] mode (codes as ROUTE). [15:8] group mask.
                              [24:16] ``unit_words``
0x024   IFM_COUNT     RW      [19:0] words of the ifm stream in the layer
0x028   WGT_CFG       RW      [0] mode (0 UNICAST, 1 BROADCAST)
0x02C   OUT_CFG       RW      [4:0] shift. [8] relu
0x030   BLOCKS        RW      [15:0] drain rounds in the layer
0x034   TILE_MASK     RW      [7:0] tiles taking part, bit t for tile t
======= ============= ======= ====================================================================================

The tile index is ``t = 4*row + col``, with row 0 the southern row and column 0 beside the top logic.

* BUSY is set by the write that carries START (a read whose handshake follows that write's response sees 1) and
  stays 1 up to the edge that sets DONE. A read taken at that edge returns BUSY = 1 and DONE = 0, and the next one
  BUSY = 0 and DONE = 1. ``rst_n`` clears BUSY (see Resets). START leaves DONE as it is.
* PLL_LOCK is the PLL's lock through a two-flop synchronizer on the core clock. ``s_axi_aclk`` runs only while
  that lock is high, so every completed read returns PLL_LOCK = 1. A read issued before the lock completes once the
  clock runs, and software may poll the bit after raising ``pll_cfg_en``.
* CYCLES counts ``clk_core`` cycles from the edge that takes the START write to the edge that sets DONE. Both
  are ``s_axi_aclk`` edges, so the count is even. It is loaded when DONE is set.
* The sequencer latches every configuration register at START. Writes during a layer take effect at the next
  START.

AXI4-Lite behaviour
-------------------

The slave takes one write and one read at a time.

* AWREADY is high while no address is held and no write is answered, and WREADY while no data is held and no
  write is answered, both only while both domains are out of reset. Each channel is taken on its own handshake, and
  the address and the data may come in either order. The register is written at the edge of the later of the two
  handshakes, and BVALID rises in the next cycle. Both readies rise in the cycle after the B handshake.
* ARREADY is high while no read is answered and the register interface is out of reset. RVALID rises in the
  cycle after the AR handshake, and RDATA is the register's value before that edge.
* BVALID and RVALID, once high, stay high with stable response until their handshake.
* ``irq`` is high for exactly one ``s_axi_aclk`` cycle, the cycle that follows the edge that sets DONE, if IRQ_EN
  is 1 before that edge.

Layer sequence
--------------

1. Wait for STATUS.BUSY = 0. Write 1 to STATUS.DONE if it is still set.
2. Write PE_CFG, BUF_ACT, BUF_PSUM, ROUTE, IFM_CFG, IFM_COUNT, WGT_CFG, OUT_CFG, BLOCKS and TILE_MASK.
3. Write CTRL with START = 1 and IRQ_EN as wanted.
4. Drive the weight stream and the ifm stream, and take the output stream, until every word has passed.
5. Wait for ``irq`` or poll until STATUS.DONE = 1. Read CYCLES if wanted, and clear DONE.

The stream readies stay low until the sequencer has sent the layer's configuration into the array, a few cycles
after START. Each input port then takes exactly the words that the layer needs and drops its ready again.

The settings must agree with each other, since the array checks none of them:

* PE_CFG ``lg_m0`` equals BUF_PSUM ``lg_m0``, and ``enable`` and ``psum_enable`` are 1.
* The ROUTE act mode equals the IFM_CFG mode. IFM_CFG kind is ABUF exactly when ``act_buffered`` is 1.
* The ROUTE wgt mode is UNICAST with WGT_CFG UNICAST, and BROADCAST or GROUP with WGT_CFG BROADCAST.
* A BROADCAST act or wgt router mode and the BROADCAST and INTERLEAVE ifm modes send stream words to all eight
  tiles whatever TILE_MASK says, so they are used only with TILE_MASK = 8'hFF. A layer on fewer tiles uses GROUP.
* In GROUP the group mask equals TILE_MASK. Fields that the layer's modes don't use are ignored.
* In UNICAST a unit carries at most two blocks of its tile's ifm words, and each tile's words are a whole number of
  units.
* The psm mode has no effect (drain commands route by their mask and results always travel west). We write
  UNICAST.
* TILE_MASK and BLOCKS are not 0, and the layer's results are a multiple of 8 (see Output stream).
* Configuration flits route by their mask in every router mode. The router modes are sent first and to all eight
  tiles, so no tile keeps a BROADCAST mode from an earlier layer, and the PE and buffer settings then reach exactly
  the tiles in TILE_MASK.

Stream ports
------------

The three stream ports use valid and ready. A word passes at a rising edge of ``stream_clk`` at which valid and
ready are both high. Once valid is high, the sender holds it and the data until the word has passed. The block
follows this rule on ``ofm_out_valid`` except when the core domain enters reset, where valid drops without a
handshake. Ready may rise and fall at any time.

The two input streams are independent and may be driven in any order or together. The source must not make one
wait for the other, because the array can stop taking activations until the weights of every PE have arrived.

Input activation stream
-----------------------

An ifm word holds one activation vector, eight signed int8 values, with channel c in bits [8c+7:8c]. Kind ACT
words go straight to PE scratchpads. Kind ABUF words go to the buffer slices, which replay them (below). The
IFM_CFG mode decides where word n of the stream goes.

=========== ====================================================================================================
mode        destination of word n
=========== ====================================================================================================
BROADCAST   every PE of all eight tiles (ABUF: every buffer slice)
GROUP       every PE of the tiles in the group mask (ABUF: their buffer slices)
INTERLEAVE  PE position n mod 3 of all eight tiles. ACT words only
UNICAST     every PE of one tile, for ``unit_words`` words per tile, tiles in ascending index over TILE_MASK,
            starting again at the lowest after the highest. ``unit_words`` = 0 is not used
=========== ====================================================================================================

Each PE sees its own vector stream in the order of the ifm words it is sent, and job n of the PE takes vectors
nJ to nJ + J - 1 of that stream.

With ABUF words, each buffer slice collects ``fill_len`` words into one of its two banks, at addresses 0 to
``fill_len - 1``, then replays the bank to all three PEs of its tile. The replay reads, for position p = 0..P-1 and
tap t = 0..T-1 in that order, the word at address ``p + (t / KW) * row_stride + (t % KW)`` (integer division).
Each fill therefore gives every PE of the tile P times T vectors. The addresses must stay below ``fill_len``, and
the ABUF words that a tile receives must be a whole number of fills.

Weight stream
-------------

The weight stream is a sequence of lists, one per PE. A list is one header word followed by its weight flit words.

* Header: bits [6:0] give the number of flit words that follow, 1 to 32. The other bits are ignored.
* Flit word: bits [27:0] are weight memory word 2i and bits [59:32] are word 2i + 1 of the list. The other bits
  are ignored. A PE holds 64 words, so a list of 32 flit words fills it.
* WGT_CFG UNICAST sends one list for each PE of each tile in TILE_MASK, tiles in ascending index, PE 0 to 2 in
  each. WGT_CFG BROADCAST sends three lists, PE 0 to 2, and every tile in TILE_MASK takes the same three.

A memory word holds two pairs: lane 0 in bits [13:0] and lane 1 in bits [27:14]. A pair is ``{run[5:0],
weight[7:0]}``, a signed int8 weight in bits [7:0] and the number of zero weights before it in bits [13:8]. The PE
walks its pairs in order, word 0 lane 0, word 0 lane 1, word 1 lane 0, and so on. A running index k starts at -1
for each job, and each pair sets ``k = k + run + 1``. With M0 = 2^lg_m0 the pair names output entry
``m = k mod M0``, channel ``c = (k / M0) mod 8`` and vector ``v = k / (8*M0)`` of the job. It adds
``weight * act[v][c]`` to entry m. A pair with v >= J is ignored, and weight 0 is legal filler.

The encoding follows these rules, on which the PE relies:

* v never decreases along the list, and the first pair names vector 0.
* Every vector 0 to J-1 is named by at least one pair.
* The two lanes of one word name the same vector or adjacent vectors.
* A zero run longer than 63 is bridged with weight-0 pairs.

Computation
-----------

A job gives M0 sums, each a wrapping 24-bit signed total of its products. Each PE sends them to its tile's buffer
slice, sign-extended to 32 bits, where they are added into the partial-sum bank, wrapping at 32 bits. For job j of
the current block (j = 0..B-1) and PE p, entry m lands on sum index

* ``s = (j*3 + p)*M0 + m`` when ``sum_pes`` is 0 (each PE's sums kept apart), and
* ``s = j*M0 + m`` when ``sum_pes`` is 1 (the three PEs' sums of one job added together).

A block holds B jobs of every PE, and its sums fill ``W = ceil(B * (sum_pes ? 1 : 3) * M0 / 2)`` bank words of
two sums each, so W is at most 128. A PE runs BLOCKS times B jobs in the layer. Each sum is then requantized:
``y = acc >>> shift`` when shift is 0, else ``y = (acc + 2^(shift-1)) >>> shift``, then ``y = max(y, 0)`` if relu
is 1, then y is saturated to -128..127.

Output stream
-------------

Results leave in a fixed order that does not depend on mesh timing or output stalls:

1. block b = 0 to BLOCKS-1,
2. within a block, tile t in ascending index over TILE_MASK,
3. within a tile, bank word 0 to W-1, and sum index s = 2w (lane 0) before s = 2w + 1 (lane 1).

When the sums of a block are odd in number, the last word's lane 1 is a zero sum and still gives a result (0). The
layer gives ``BLOCKS * tiles * 2W`` results, which must be a multiple of 8. They are packed eight to a word, the
first in bits [7:0]. A word may hold results of two tiles or two blocks.

Resets
------

``rst_n`` resets the core and array domains: the sequencer, both ingresses, the egress and all eight tiles. The
registers keep their values. ``s_axi_aresetn`` resets the register interface alone. Both pins are asynchronous.
Until the PLL has locked after ``pll_cfg_en`` rose, a low reset takes effect at once, and the core domain is held
in reset. Once it has locked, both edges of each reset pass a two-flop synchronizer on the domain's clock, and the
ready and valid outputs of the domain drop in the cycle in which it enters reset. The PLL loses lock only when
``pll_cfg_en`` falls, which the SoC does only with ``rst_n`` low. After the lock, ``rst_n`` is held low for at
least three core periods (2727 ps at ``pll_cfg_mult`` = 11), so that at least two core edges sample it low.

If edge n is the first edge of the domain's clock that samples its reset pin low, a handshake can still complete
at edge n + 1, and none completes from edge n + 2 while the reset lasts. If edge m is the first edge that samples
the pin high again, the register interface leaves its reset at edge m + 2, and a transfer can complete at that edge.
Under ``rst_n`` the ports open later, once the core logic has been reset, and the write channel of the register
interface also closes later (below).

``rst_n`` alone:

* ``ifm_in_ready``, ``wgt_in_ready`` and ``ofm_out_valid`` are low from edge n + 1 until edge m + 3, two array edges
  after the synchronizer rises, by which the core logic has been reset. STATUS reads taken at edges n + 2 to m + 1
  return CORE_RESET = 1 and BUSY = 0, and BUSY reads 0 until a START after the reset.
* The core logic behind these ports (the sequencer, the injection registers, credit counters and egress link inputs
  of the top, and all eight tiles) runs through edge n + 3 and is held in reset from edge n + 4 to edge m + 3, so
  it leaves reset at edge m + 4. Both ends of every link leave reset at the same edge. When the array clock was
  stopped at edge n (no layer running), the array's first edge is n + 3 and the core logic enters reset at edge
  n + 5 instead, which changes nothing at the ports.
* AWREADY and WREADY come from a register on ``s_axi_aclk`` that samples the synchronized reset. They fall at the
  first ``s_axi_aclk`` edge from n + 2, which samples it low since the pin was low for two core edges, so the last
  write can complete at edge n + 2 or n + 3, before the core logic enters reset. A START in that write may be lost
  with the core reset and is written again after it. They rise again at the first ``s_axi_aclk`` edge from m + 2,
  so the first write after the reset completes at the first ``s_axi_aclk`` edge from m + 4, and a START written
  then starts a layer. A write already taken still gets its response, and reads go on. The PLL's lock clears the
  register, so after a PLL restart with ``rst_n`` low both readies also stay low until the first ``s_axi_aclk``
  edge from m + 2.
* A running layer is lost without DONE or ``irq``, and its stream words not yet taken stay with the SoC. The SoC may
  withdraw them, or go on offering them to the next layer. A layer end at edge n + 1 still sets DONE, and one from
  edge n + 2 until the sequencer's reset sets none.
* Every router queue, credit counter, PE and buffer slice is cleared. The partial-sum banks are cleared in 128
  cycles after the reset ends, which only delays the first layer.
* ``s_axi_aclk`` and ``stream_clk`` keep running. The stream readies stay low until a layer opens them.

``s_axi_aresetn`` alone:

* AWREADY, WREADY, ARREADY, BVALID, RVALID and ``irq`` are low, and any transfer in progress is dropped.
* All RW registers, DONE and CYCLES return to 0.
* A running layer goes on with the configuration that it latched at START, and its streams run on. A layer end
  during the reset sets no DONE, and one after it sets DONE as usual.
* In the first cycle after the reset, AWREADY, WREADY and ARREADY are high and a transfer can complete.

Simultaneous requests
---------------------

========================================================== =========================================================
case                                                       outcome
========================================================== =========================================================
AXI read and write of one register in the same cycle       both are taken in that cycle, and the read returns the
                                                           value before the write
DONE set by a layer end at the edge of a clearing write    DONE reads 1 afterwards
START written while BUSY                                   ignored without error (OKAY). Other CTRL bits are written
START written at the edge that sets DONE                   ignored in the same way, since BUSY is 1 up to that edge
START written while the core domain is in reset            not taken, since AWREADY and WREADY stay low until the
                                                           core logic leaves reset
configuration written during a layer                       used from the next START
results of several tiles and blocks                        fixed order of the output stream above
ifm and wgt streams at once                                independent, order free
two masters on one tile's local bus                        granted round robin. Order free at the ports, since the
                                                           two masters address different consumers or add sums
rst_n and s_axi_aresetn together                           each acts on its own domain as stated above
========================================================== =========================================================

Tile ports
----------

The cluster tile ``npu_tile`` is hardened once and placed eight times with no parameter override. Its single clock
is ``clk`` (``clk_core`` behind the array clock gate in functional mode, ``scan_clk`` in shift mode), and every port
except the clock and the straps is timed against it.

=========================== ==== ===== ================ ==============================================================
port                        dir  width edge             meaning
=========================== ==== ===== ================ ==============================================================
``clk``                     in   1     west, middle     tile clock
``rst_n``                   in   1     west             synchronous reset, active low, registered once at the pin
``tile_row``                in   1     west             row strap, tied at the top
``tile_col``                in   2     west             column strap, tied at the top
``test_mode``               in   1     west             not read: the tile's clock gates take ``scan_en``
``scan_en``                 in   1     west             shift enable
``scan_in``                 in   4     west             chain inputs
``scan_out``                out  4     east             chain outputs, to ``scan_in`` of the next tile east
``{net}_{side}_in_data``    in   64    side             flit data from that neighbour
``{net}_{side}_in_tag``     in   16    side             flit tag
``{net}_{side}_in_valid``   in   1     side             one cycle per flit
``{net}_{side}_in_credit``  out  1     side             one-cycle pulse per flit that left this input
``{net}_{side}_out_data``   out  64    side             flit data to that neighbour, from a register
``{net}_{side}_out_tag``    out  16    side             flit tag, from a register
``{net}_{side}_out_valid``  out  1     side             one cycle per flit, from a register
``{net}_{side}_out_credit`` in   1     side             credit pulse from that neighbour
=========================== ==== ===== ================ ==============================================================

``net`` is ``act``, ``wgt`` or ``psm`` and ``side`` is ``n``, ``e``, ``s`` or ``w``. Each group sits at the middle
of its edge, which gives 492 mesh pins per edge. A link's sender holds four credits, one per entry of the
receiver's input queue, and takes one for each flit it sends. The receiver returns a credit pulse, from a register,
for each flit that leaves its input stage, and the sender counts it back one cycle after the pulse arrives. The
top ties the inputs of unconnected edges low.

Only the links that carry traffic are built behind these ports:

======= ============================= ==================================
net     inputs with an input stage    outputs driven from a register
======= ============================= ==================================
act     ``w``                         ``e``
wgt     ``w``                         ``e``
psm     ``e``, ``w``                  ``e``, ``w``
======= ============================= ==================================

Every other ``out_data``, ``out_tag`` and ``out_valid`` is held low, and every other input ignores its flits and
never pulses its ``in_credit``. A flit that names no built output of the router it enters (a row that holds none
of its tiles, an OUT flit on the act or wgt mesh) is dropped and its credit returned. The tile registers ``rst_n``
once at the pin and runs on the registered copy, so its link registers leave reset one cycle after the pin rises.
