Brisling-RXIC specification
===========================

Brisling-RXIC cancels transmit leakage and clock-harmonic spurs in the four
receive chains of a handset modem. For every received sample, each chain forms
sixteen complex reference signals, weights them with adaptive complex weights,
subtracts the sum from the sample and trains the weights by sign-error LMS on
the residual. The block is built in ASAP7 as one top level (``brisling_rxic``)
and one hardened chain partition (``brx_chain``) placed four times, and it is
closed at 983.04 MHz at SS (0.63 V, 100 C), TT and FF with 5% OCV.

The ports and registers are listed in the interface description
(*Brisling-RXIC interface*). The arithmetic below is the one that the
reference model reproduces bit for bit.

Levels and names
----------------

=================  =================  ============================  ===========================
Level              Module             Instances                     Size estimate
=================  =================  ============================  ===========================
Top                ``brisling_rxic``  1                             16,000 cells, 9 SRAM macros
Chain partition    ``brx_chain``      ``u_chain0`` to ``u_chain3``  25,000 cells each
=================  =================  ============================  ===========================

The partition is instantiated with no parameter override, so it carries no
chain index. The number of MAC slices per chain is the package constant
``N_SLICE`` in ``brx_pkg``. It is set from the first synthesis count (see the
README for the count and the value chosen). The text below describes
``N_SLICE = 2``.

Number formats
--------------

A complex sample, TX term or residual is 32 bits: I in bits 31:16 and Q in bits
15:0, each a 16-bit two's complement integer. A weight is 64 bits: I in bits
63:32 and Q in bits 31:0, each a 32-bit two's complement integer ``W`` that
stands for ``W / 2^30``. The MAC uses the upper 18 bits of each half,
``Wh = W >>> 14``, which stands for ``Wh / 2^16``.

``>>>`` is an arithmetic shift (it rounds towards minus infinity).
``sat16(v)`` limits ``v`` to the range -32768 to 32767 and ``sat32(v)`` to
-2^31 to 2^31 - 1.

Time base
---------

Time in the core is counted in sample periods (beats) of eight ``core_clk``
cycles. The top has a free-running slot counter that the core reset starts, so
every beat has slots 0 to 7. Each beat the TX FIFO is popped once, the history
writes one word and reads one word for each chain, each chain receives one
history word, shifts its tap line, steps its NCOs and pops one RX FIFO entry.
A chain processes the entry of one beat in a frame of its own, and frames of
consecutive beats overlap.

Counting edges: ``E(k)`` is the k-th rising edge of ``core_clk`` after the rise
of ``core_rst_n`` (E(1) is the first edge strictly after it). The synchronized
core reset is released after E(4) (two synchronizer stages and two plain
stages, see Resets). E(5) is the first edge at which the control logic leaves
reset, and it is the start of beat 0: slot ``s`` of beat ``b`` is the cycle that
ends with edge ``E(5 + 8b + s)``, and a decision "in slot s" is registered at
that edge.

Data flow
---------

TX path (top)
~~~~~~~~~~~~~

The TX FIFO has 8 entries of 33 bits (valid and data), written from
``tx_clk`` and read in ``core_clk``, with Gray pointers. Out of reset, the
write side writes one entry on every ``tx_clk`` rising edge. The entry holds
``tx_valid`` and ``tx_data``, with the data forced to zero when ``tx_valid`` is
low. The write side sees the read pointer through its own synchronizer, up to
three pops late, so it stops writing only when it sees 11 or more entries. In
functional mode, with the clocks inside the offset that *Brisling-RXIC
integration notes*, Clocks allows, the read side's discard keeps the FIFO at
8 entries or fewer, so the stop never acts. It can act only in scan mode,
where every side runs on ``scan_clk``, after a discard that the write side
has not yet seen. A write side that sees 11 or more entries drops the sample
of that edge and changes no entry.

The Gray read pointer that the write side synchronizes changes by at most one
code per core edge. A pop moves it one code at the decision edge. An overflow
discard moves the read position by 3 or 4 entries, and the pointer then steps
one code per core cycle until it reaches that position, within 4 cycles and
so inside the beat. In reset it returns to zero at once, and the write side
is in reset too by the time its synchronizer can show it that change.

The read side decides once a beat, in slot 0, with the occupancy ``n`` that it
sees through its synchronized write pointer:

======================  ==================================================================
State and occupancy     Decision in slot 0
======================  ==================================================================
refill, ``n < 4``       pop nothing, the sample of this beat is zero
refill, ``n >= 4``      leave refill, pop one entry
run, ``n = 0``          pop nothing, the sample is zero, set ``tx_under``, enter refill
run, ``1 <= n <= 6``    pop one entry
run, ``n >= 7``         discard ``n - 5`` entries, pop the next one, set ``tx_over``
======================  ==================================================================

The read side starts in refill after any reset that clears it. An entry that
was written at time ``t`` is seen by a decision registered at edge time ``T``
when ``t < T - 2 Tcore`` (two synchronizer stages, the decision at the edge
after the second). Bench clocks never put a write edge exactly on a core edge.

The FIFO's read data changes only at a decision edge, a core edge with the
pop request high. There it takes the popped entry, or zero when the decision
pops nothing or the read side is in reset. Between decisions it holds that
value, also when the read side enters reset between two of them. So a pop
decided at the 1st or 2nd core edge after a lane or TX reset falls, before
the read side enters reset (``reset_enter`` = 3), delivers its own sample.

The sample of beat ``b`` (popped or zero) goes through the term generator:

- ``p = (xi*xi + xq*xq) >>> 17``, in 0 to 16384
- ``t2 = {p[15:0], 16'd0}`` (the real term ``|x|^2``)
- ``t3 = {(xi*p) >>> 14, (xq*p) >>> 14}`` (each half fits 16 bits without
  saturation, the most negative being -32768)

The word ``{t3, t2}`` (t3 in bits 63:32) is written to the history SRAM in
slot 0 of beat ``b + 1`` at address ``(b + 1) mod 256``. The write address of
beat ``b`` is ``b mod 256`` and counts from the core reset. There is no sample
of beat -1, so the word written in beat 0 after a core reset is zero.

Some transmit front ends deliver their samples with I and Q exchanged (a
spectrally inverted feed). The weights can't undo that, because ``t3`` then
reaches the chains as ``j * conj(t3)`` of the leakage. With ``GAIN.TX_SWAP``
set, every sample is taken as ``xi = tx_data[15:0]`` and ``xq =
tx_data[31:16]`` before the term generator. ``p`` and ``t2`` are the same
either way, so the RTL makes the exchange on the copy of the sample that
the cubic stage multiplies, and ``t3`` comes out exactly as for the exchanged
sample. The term generator takes the field for the sample of beat ``b`` at
edge 5 of that beat (``swap_take`` below), once for both halves, so a
sample is never half exchanged. A GAIN write whose exec is at edge X applies
to the first beat whose ``swap_take`` edge is at or after ``X + 2``
(``swap_lag``).

Words that are already in the history keep the orientation that they were
written with. Chain c reads the word of beat ``n - 1 - d_c`` in beat ``n``, so
it sees the new orientation ``d_c + 1`` beats after the first exchanged
sample, and its weights go on adapting across the change. Release 1.1 blocks
(``ID`` 32'h4252_5831) have no such field.

History SRAM and read schedule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The history SRAM (``fakeram_256x64``) holds 256 words, which is 2.08 us. Its
8-slot schedule is:

====  =============================================================
Slot  Access
====  =============================================================
0     write of the beat's word at address ``W = b mod 256``
1+c   read for chain c (c = 0 to 3) at address ``(W - d_c) mod 256``
5-7   free
====  =============================================================

``d_c`` is chain c's delay (0 to 255, register ``DELAY``), taken up by the read
logic at the start of a beat. A fill counter counts the words written since the
core reset and stops at 256. Chain c is sent the zero word in a beat whose fill
count (including the word of this beat) is ``d_c`` or less, so a chain never
sees an address that has not been written since the core reset. Every beat,
the word for chain c goes out on its own registered history bus
(``txh_data``, ``txh_valid`` high for one cycle). The bus has the same number
of register stages for every chain.

So chain c in beat ``n`` receives the term of the TX sample of beat
``n - 1 - d_c``, or zero.

Chain (partition)
~~~~~~~~~~~~~~~~~

The chain locks its frame grid to ``txh_valid``. Frame ``n`` is the frame that
starts with the history word of beat ``n``. In frame ``n`` the chain:

1. shifts the history word into its 4-deep tap line. The references of slice 0
   are ``x[k] = t2 tap k`` for k = 0 to 3 and ``x[4+k] = t3 tap k``, where tap 0
   is the word of this frame and tap k the word of ``k`` frames earlier (zero
   after a core reset).
2. forms eight tones from its NCOs. Accumulator ``j`` (24 bits) holds phase
   ``phi_j(n)``, with ``phi_j(n+1) = phi_j(n) + FCW_j mod 2^24`` and
   ``phi_j = 0`` after the core reset. Tone j of frame n is
   ``{C(phi), S(phi)}`` with ``phi = phi_j(n)[23:14]`` (10 bits). ``S`` is a
   quarter-wave table of 256 entries, ``T[i] = round(32767 * sin(2 pi (i + 0.5)
   / 1024))``: with ``q = phi[9:8]`` and ``a = phi[7:0]``, ``S(phi)`` is
   ``T[a]``, ``T[255-a]``, ``-T[a]``, ``-T[255-a]`` for q = 0 to 3, and
   ``C(phi) = S(phi + 256 mod 1024)``. The references of slice 1 are tones 0
   to 7. A write to ``FCW_j`` is taken up at a frame start and first moves the
   phase of the next frame, so ``phi_j(n+1) = phi_j(n) + FCW_j`` with the word
   in effect in frame n.
3. pops one RX FIFO entry (see below). Its valid bit says whether the frame
   gives a residual and a weight update.
4. forms, per slice s, ``y_s = sum over k of Wh_k * x_k`` as a complex product
   (``(wi*xi - wq*xq) + j (wi*xq + wq*xi)``), exactly, with the weights that the
   MAC read in this frame (see Weight loop). ``y = y_0 + y_1``.
5. forms the residual ``e = sat16(r - ((y + 2^15) >>> 16))`` for I and Q,
   where ``r`` is the RX sample. A disabled chain uses ``y = 0``, so its
   residual is its input.
6. for a valid entry of an enabled chain, drives ``e`` on ``res_data`` with
   ``res_valid`` high for one cycle, and updates every weight:
   ``W_k <- sat32(W_k + (({d_k, 16'd0}) >>> mu))`` for I and Q, where
   ``d_k = csgn(e) * conj(x_k)``. ``csgn(e)`` is ``(si, sq)`` with
   ``si = -1`` when ``e_i < 0`` and ``+1`` otherwise (likewise ``sq``), so
   ``d_i = si*xi + sq*xq`` and ``d_q = sq*xi - si*xq`` (18 bits, since a t3
   tap of (-32768, -32768) gives 65,536). ``mu`` is the chain's step exponent
   (0 to 31). A disabled chain gives a residual for each valid entry but reads
   and writes no weight.

Weight loop
~~~~~~~~~~~

The weights live in the top, one ``fakeregfile_64x64`` per slice and chain,
addressed by ``{gain state, k}``. A frame reads weights 0 to 7 on consecutive
edges and, for a valid entry, writes them back 19 edges after each read. The
LMS update of weight k in frame n is added to the newest value of that weight,
which includes the updates of frames n-1 and n-2 that the bank does not yet
hold. The MAC of frame n uses the value read from the bank, which includes the
updates of frames up to n-3. This is delayed LMS with a delay of two samples:

- the MAC of frame n uses ``W(n-3)``, the weight after all updates of frames up
  to n-3 of the same gain state,
- the update of frame n gives ``W(n) = W(n-1) + step(e_n, x_n)``.

The forwarding that makes this true keeps, for each of the 8 weight indices of
a slice, the last written value with its gain state and age in frames. It
replaces the bank's value as the base of the update, not in the MAC, when the
gain state matches and the age is 1 or 2. The entries are cleared when the
chain is disabled or reset, so that weights loaded over APB are used as
loaded. A frame without an update leaves them as they are.

Each chain takes up the gain state at a frame start, and only after it has held
its current state for three frames or more. The frames are counted from the
core reset, enabled or not, so the first change can be taken up in frame 3.
Because of this, a gain state that is left and taken up again never has a
write in flight.

The edges of the loop, counted from the edge at which the macro samples the
read address of weight 0 of a frame, are:

=========  ======================================================
Edge       Step
=========  ======================================================
0 + k      macro read of weight k
1 + k      top register next to the macro
2 + k      partition input register
3 to 5     complex multiply, three stages
6 to 13    accumulate (weight 7 enters at edge 13)
14 to 15   slice sum, subtract, round, sign of e
16 + k     LMS step for weight k
17 + k     partition output register
18 + k     top register next to the macro
19 + k     macro write of weight k
=========  ======================================================

Every weight is written 19 edges after its read, so ``weight_loop_cycles`` is
20 against the limit of 24. Frames start on the 8-cycle grid and 19 is not a
multiple of 8, so one address is never read and written in the same cycle.
The macro model asserts this on every edge.

After the core reset the top writes zero to all 64 addresses of every weight
macro (64 cycles) before any register access completes, so no chain can be
enabled before the banks are clear.

RX FIFO
~~~~~~~

The RX FIFO of a chain has 8 entries of 33 bits, written from ``rx_clk`` and
read in ``core_clk``, with Gray pointers. The write side writes
``{rx_valid, rx_data}`` on every ``rx_clk`` edge out of reset, with the data
forced to zero when ``rx_valid`` is low, and stops at 11 entries seen, as the
TX FIFO does. The read side decides once a frame, at the pop edge, with the rules
of the TX FIFO (refill until 4 entries, underflow and overflow), setting the
sticky bits ``rx_under`` and ``rx_over`` of the chain. A frame that pops nothing
runs as an invalid frame. The visibility rule is the same: written at ``t``,
seen at pop edge ``T`` when ``t < T - 2 Tcore``. Its read data and its Gray
read pointer behave as those of the TX FIFO, with the pop edge as the decision
edge.

Latency
~~~~~~~

The pop is at edge 11 of the frame (with edge 0 as in the weight loop). The
sample meets the subtract at edge 14, leaves the partition's output register at
edge 16 and the top's register at edge 17. So ``rx_to_residual_cycles`` is 6,
against the limit of 20, and a residual comes every 8 cycles per chain.

Bench timing contract
~~~~~~~~~~~~~~~~~~~~~

The RTL's pipeline puts every event on the beat grid at a fixed offset, and the
reference model places its events with the offsets in the table below. The
model reads them from this table whenever it writes the bench cases, so a
change to the pipeline is made in the table first. An RTL change that moves an
event and leaves the table as it is fails the bench at the first residual or
access that moves.

Core offsets are ``core_clk`` edges counted from the start of beat ``b`` (edge
``E(5 + 8b)``), unless the row names another origin, and ``c`` is the chain.
pclk offsets are ``pclk`` edges counted from the edge after which the APB
master drives the setup phase of an access. *Exec* is the core edge at which
the register block accepts a request, which is the first edge T for which the
request was launched before T - 2 Tcore (two synchronizer stages, and the
decision at the next edge).

======================  =======  ===================================================================
Constant                Edges    Event
======================  =======  ===================================================================
``tx_decision``         0        TX FIFO decision of beat b
``history_write``       0        history write of beat b
``history_read``        1 + c    history read for chain c
``txh_valid``           7 + c    ``txh_valid`` of beat b sampled by chain c's input register
``frame_start``         8 + c    start of frame b of chain c, where CTRL and the gain are taken up
``weight_read``         11 + c   macro read of weight 0 in frame b of chain c
``pop``                 22 + c   pop decision of chain c for frame b
``residual``            6        residual of that frame valid at the top port, counted from the pop
``weight_write_end``    29       macro write of weight 7, counted from the frame start
``ctrl_lag``            8        CTRL is taken up at the first frame start at least this many edges
                                 after exec
``fcw_lag``             7        the same for FCW, which is loaded one edge after the frame start
``gain_lag``            7        the same for GAIN, through its register and the gain bus
``delay_lag``           7        DELAY is taken up at the first beat start at least this many edges
                                 after exec
``swap_take``           5        edge of beat b at which the term generator takes ``TX_SWAP`` for
                                 the sample of beat b
``swap_lag``            2        ``TX_SWAP`` applies from the first ``swap_take`` edge at least this
                                 many edges after exec
``sync_stages``         2        synchronizer stages of every crossing
``fifo_full_seen``      11       entries seen by a FIFO write side at which it stops writing
``reset_enter``         3        first edge of a domain in reset, counted after its reset falls
``reset_leave``         5        first edge of a domain out of reset, counted after its reset rises
``apb_request``         2        pclk edge at which the request leaves the APB slave
``apb_core_check``      1        pclk edge at which the slave looks at the core reset
``apb_ack``             1        core edges from exec to the acknowledge of a register access
``apb_ready``           2        pclk edges that follow the two synchronizer edges of the acknowledge.
                                 An access completes at the 4th ``pclk`` edge after the core edge of
                                 its acknowledge (two synchronizer edges, then ``apb_ready``)
``ctrl_settle``         26       core edges from exec to the earliest acknowledge of a CTRL write
``ctrl_ack``            6        core edges from the CTRL take-up to its acknowledge, once the chain
                                 reports the new enable
``weight_answer``       14 - 2c  core edges from exec to the acknowledge of a ``WDATA0`` read or a
                                 ``WDATA1`` write to chain c. A ``WDATA0`` or ``WDATA1`` access
                                 refused because its chain is enabled or its slice is at or above
                                 ``N_SLICE`` is acknowledged ``apb_ack`` after exec
``rx_status_lag``       6        core edges from an RX FIFO decision to its bit in ``STATUS``
``tx_status_lag``       5        core edges from a TX FIFO decision to its bit in ``STATUS``
``enable_status_lag``   5        core edges from an enable take-up to the drained bit that a
                                 register access sees
``write_status_lag``    4        core edges from the last weight write to the drained bit that a
                                 register access sees
``bank_clear``          72       core edges from the first edge out of a core reset until the
                                 register block accepts a request
======================  =======  ===================================================================

For example, the pop of chain 2 in beat 100 is at edge ``E(5 + 800 + 24)``,
and its residual is valid at the port in the cycle after ``E(835)``. A CTRL
write whose exec is edge X is acknowledged at ``X + 26``, because the chain
takes up the enable at most 15 edges after exec and reports it 6 edges later.
A lane or TX reset acts the same way in every domain that it clears. The two
plain synchronizer stages pass its fall to the control logic at the third
edge, and the logic leaves reset at the fifth edge after the rise.

Resets
------

Each clock domain has its own active-low reset. Each is asserted
asynchronously and released through a synchronizer of two stages with an
asynchronous reset, followed by two plain stages, in every domain that it
clears. The plain stages make the assertion synchronous too, since a raw
asynchronous clear at the first stages would reach running logic at any time.
These synchronizer flops are the only flops with an asynchronous reset and they
stay off the scan chains. Control flops take the synchronized reset
synchronously, and datapath flops have no reset. In ``shift`` mode,
``scan_mode`` holds every synchronized reset inactive.

==================  ===============================================  ==============================================
Reset               Clears                                           Keeps
==================  ===============================================  ==============================================
``core_rst_n``      all core logic, both sides of every FIFO,        nothing
                    weight banks (cleared after release), NCOs,
                    chain settings, gain state, sticky bits
``rx_rst_n<c>``     both sides of chain c's RX FIFO                  weights, settings, the rest of the chain
``tx_rst_n``        both sides of the TX FIFO                        history contents, weights, settings
``apb_presetn``     the APB slave and its side of the handshake      every core setting, the gain state
==================  ===============================================  ==============================================

While the lane reset of chain c is asserted, its FIFO read side runs invalid
frames, so the chain keeps its frame grid and gives no residual. A pop decided
before the reset reaches the read side gives its residual as usual. While
``tx_rst_n`` is asserted the TX read side pops nothing, so the samples of
beats whose slot-0 decision falls in reset are zero words, which acts as a TX
pause. A sample decided before the reset reaches the read side is written as
usual.

Minimum lengths are 40 ns for ``apb_presetn`` (4 ``pclk`` cycles), 33 ns for
``rx_rst_n<c>`` and ``tx_rst_n`` (4 cycles of their clocks) and 5 ns for
``core_rst_n``. The FIFO write sides, which ``core_rst_n`` also clears, catch
that short pulse in the asynchronous stages of their synchronizers. A reset
shorter than its minimum is not supported.

No port accepts a transfer while the logic behind it is in reset. A lane or TX
write side in reset writes nothing. An APB access that starts while the
``pclk`` domain sees the core in reset ends with ``apb_pslverr`` in the first
cycle of its access phase. An access still waiting for its acknowledge when
the ``pclk`` domain enters the core reset (``reset_enter``) ends with
``apb_pslverr`` at the next ``pclk`` edge, and one whose acknowledge the
slave has already seen completes normally.

Clocks and modes
----------------

===========  ==========  ================================  ==========================================
Clock        Period      Source                            Clocks
===========  ==========  ================================  ==========================================
core_clk     1.01725 ns  sample-rate PLL, east edge        all processing, top and partitions
rx_clk0-3    8.138 ns    lane receivers, north edge        write side of chain c's RX FIFO
tx_clk       8.138 ns    transmit DFE, west edge           write side of the TX FIFO
pclk         10 ns       APB fabric, east edge             the APB slave
scan_clk     10 ns       test controller, east edge        every flop in scan shift
===========  ==========  ================================  ==========================================

The functional clocks are asynchronous to each other. In ``shift`` mode
(``scan_mode`` = 1, ``scan_en`` = 1) a test clock mux at each clock's entry in
the top passes ``scan_clk`` in place of every functional clock. The partition
has no clock mux, so its views are the same in both modes.

Floorplan
---------

The block is a strip about 6:1 between the RX DFE (north) and the demodulator
(south). The four partitions stand in a row above a band of top logic. Every
macro keeps its pins' edge on a legal orientation (R0, R180, MX, MY), since
ASAP7 has one gate direction. The weight macros (8.36 x 28 um) stand upright
in the band under their chain, and the history SRAM (16.72 x 42 um) stands in
the west column next to the TX FIFO and term generator.

::

    north  (RX DFE)     rx ports over each chain
    +--------+-----------+----+-----------+----+-----------+----+-----------+------+
    | TX     | u_chain0  | ch | u_chain1  | ch | u_chain2  | ch | u_chain3  | APB  |
    | FIFO   | 121 x 65  |    |           |    |           |    |           | clk  |
    | terms  |           |    |           |    |           |    |           | rst  |
    | TXH    +-----------+----+-----------+----+-----------+----+-----------+ scan |
    | SRAM   |  W0a  ports  W0b |  W1a  W1b   |  W2a  W2b   |  W3a  W3b     |      |
    +--------+------------------+-------------+-------------+---------------+------+
    south  (demodulator)   res ports under each chain

======================================  ========================================
Item                                    Value
======================================  ========================================
partition core                          120.6 x 65.1 um (7,850 um2)
channel between partitions              10 um (at most 12)
band                                    30 um
west column                             32 um
east column                             about 24 um
block                                   571.5 x 97.7 um (5.85:1)
======================================  ========================================

The partition core was first estimated from 25,000 cells of 0.13 um2, scan
adding about 12% and the tree and repair about 16%, at 58% routed utilization
(standard cells and taps over the core): 25,000 x 0.13 x 1.12 x 1.16 / 0.58 =
7,280 um2. The first scan-inserted placement of the real netlist held
4,427 um2 of cells and taps, so the first core was 4,427 x 1.16 / 0.58 =
8,854 um2, laid out 136 x 65 um. The first full pass reached only 51.8%
routed, because the tree and repair grew the cells by 3% and not 16%, so the
core was set again from the routed cell area: 120.6 x 65.1 um, which routes at
58.8%. The height is kept, so the block stays near 6:1.

The history and configuration buses run east on M6 and are re-registered in
the band at most every 150 um. Lanes enter north over their chain, residuals
leave south under it, TX enters west, and APB, clocks and scan enter east.

Clock plan
----------

``core_clk`` enters at the east edge and runs west on a balanced M6 trunk,
dropping on M7, to the four partition clock pins (each in the middle of the
partition's south edge) and to the band's leaf clusters. Insertion is at most
350 ps inside a partition and 595 ps from the block pin, which leaves 245 ps for
the top trunk. Skew is at most 80 ps inside a partition and 100 ps across the
hierarchy. The band registers that talk to a partition are balanced to the
partition registers' latency. The weight macros' clock pins are taken about
60 ps ahead of their registers, so that their hold requirement is met by skew.
``rx_clk<c>``, ``tx_clk`` and ``pclk`` have small local trees.

Power
-----

Each partition has M1 rails and straps on M4 and M5, with its supply pins on
M5. The top has straps on M6 and M7 that drop onto the partition pins and the
band rails, and an M8 and M9 mesh for power alone, with the block's supply pins
on M9. Static IR drop is at most 3% per rail in total, 2.0% inside a partition
and 1.0% in the top. SRAM power for this analysis is 2.0 mW per 64x64 and
3.0 mW per 256x64 (estimates).

Scan
----

Chains hold at most 250 flops and stay inside one partition or inside the top.
The partition has ``KP`` chains and the top ``KT``, so that ``NS = 4 KP + KT``;
both are package constants set from the first flop count at about 220 flops a
chain. ASAP7's SDFH flop has only QN, so chains invert. Chains are ordered by
clock tree and stitched by placement, with a lockup latch (``DLLx1``) wherever
a chain passes from one tree to another.

Every scan flop behind a clock gate still shifts, because the gate's test
enable is ``scan_en`` (see Clock gating). Shift-mode hold is therefore repaired
with ``scan_en`` free and ``scan_mode`` at 1, while sign-off holds ``scan_en``
at 1 by case analysis. The project's flat timing check runs shift mode both ways
on the final parasitics at every corner and fails on any scan flop without a
clock.

Clock gating
------------

Most registers outside the MAC pipeline load once a beat or less: the
forwarding entries, the tap line, the NCO phases and frequency words, the FIFO
entries, the settings and the history buses. We gate their clocks with the
kit's integrated clock gate (``ICGx1``), always through the ``brx_clkgate``
wrapper. A group is gated when it has at least 8 flops that load under one
enable. Each group gets its own gate in its own clock domain, and the gate is
placed next to the group.

Gating must not move any cycle. A gated group loads in exactly the cycles in
which it loaded before, with the same data, so the ports, the model and the
bench see no change. The gate's enable may open in more cycles than the group
loads in, and the register then keeps its own load condition behind the gated
clock, so it still loads only when it did before. Every synchronous clear of a
group (a reset, a chain disable, a bank clear) is part of its enable, so a
gated group still loads during a reset or a clear. The forwarding entries'
age bits, which the chain disable clears, are not part of the entries' gated
group.

The enable of every gate is a register output of the gate's own clock, or such
an output ORed with that domain's synchronized reset. Where the load condition
today is a decode (an entry index, a settings address, a slot number), the
decode is made one cycle earlier into a one-hot enable register, so that no
logic other than the reset OR sits between the register and the gate. An
enable is never taken from the first stage of a synchronizer, because the
enable register and the synchronizer's next stage could resolve a metastable
value differently and lose a load. Where a load is qualified by a synchronized
signal, the enable is built from the last synchronizer stage or later, or it
is a superset that does not depend on that signal at all.

The gate samples its enable while the clock is low (the ICG is a latch with
precontrol). Its clock pin sees the edge 85 to 130 ps before the flops behind
it at SS (40 to 60 ps at TT and FF), because the gated subtree of one or two
buffer levels sits below it. With a registered enable this leaves at least
580 ps of setup slack at SS for a local enable register and about 470 ps for
the history and configuration bus stages, whose enable comes from the previous
stage up to 150 um away (figures from the kit's SS Liberty, with the skew
that the Clock plan allows). A group whose enable cannot be registered this
way, or whose gate has less than 300 ps of setup slack at SS at placement,
stays ungated.

The test enable of every gate is ``scan_en``. In shift mode the gate passes
every clock edge, so every scan flop shifts. In functional mode ``scan_en`` is
0 and the gate follows its enable. Lockup latches and reset synchronizers are
never gated.

The clock tree builder treats each gate as a tree cell. It drives the gate's
clock pin from the main tree and builds a subtree below the gated clock,
balanced against the ungated flops of the same clock, so the skew targets of
the Clock plan cover gated and ungated flops together.

The groups below are gated. The counts are those of the synthesized netlists,
as the clock gating script reports them on the synthesis of the gated
RTL: 41 gates with 2,402 of the partition's 6,774 flops (35.5%) behind them,
and 88 gates with 2,903 of the top's 5,812 flops (50.0%). A TX FIFO entry keeps
32 flops, because the TX side never reads the stored valid bit.

===================================  ======================  ==========  ==================================================
Group                                Flops per instance      Clock       Enable register
===================================  ======================  ==========  ==================================================
forwarding entry (slice, entry)      67 each, 16 a chain     core_clk    one-hot store index, one cycle ahead
reference tap line                   256                     core_clk    tap shift strobe, one cycle ahead
chain history word                   64                      core_clk    ``txh_valid``, from the top's last bus stage
NCO frequency words in effect        192                     core_clk    frequency take-up strobe, one cycle ahead
NCO phase accumulators               104 low, 96 high        core_clk    step strobe, one cycle ahead, and its next stage
frequency settings in the chain      24 each, 8 a chain      core_clk    one-hot settings address, from the bus port
frame contexts                       33                      core_clk    frame shift strobe, one cycle ahead
residual sum and rounding            64                      core_clk    sum slot strobe, one cycle ahead
residual                             32                      core_clk    error slot strobe, one cycle ahead
RX FIFO entry                        33 each, 8 a chain      rx_clk<c>   one-hot write pointer, reset to entry 0
RX FIFO read data                    33                      core_clk    pop request, from the frame sequencer's register
TX FIFO entry                        32 each, 8              tx_clk      one-hot write pointer, reset to entry 0
beat and fill count                  17                      core_clk    slot 7 strobe, decoded in slot 6
delays in effect                     8 each, 4               core_clk    slot 7 strobe, decoded in slot 6
history read register                64 each, 4              core_clk    one-hot load slot 2+c, decoded in slot 1+c
history bus stage                    64 each, 16             core_clk    valid bit of the stage before
configuration bus stage              28 each, 16             core_clk    write bit of the stage before
settings bus word                    28                      core_clk    EXEC strobe, from the request being accepted
``WADDR`` and staged ``WDATA0``      10 and 32               core_clk    write strobe of each, from the request
``DELAY``                            8 each, 4               core_clk    write strobe of each, from the request
frequency settings in the top        24 each, 32             core_clk    write strobe of each, from the request
===================================  ======================  ==========  ==================================================

The low phase group holds the carries into the high halves. The top's strobes
are registered at the edge that starts EXEC, from the address of the request
that the register block accepts there, so each is high in exactly the EXEC
cycle in which its register loads. A refused weight access loads nothing, so
its ``WDATA0`` strobe stays low.

The FIFO entries are the only groups whose gate opens in more cycles than they
load. The gate at the write pointer is also open in reset and while the FIFO
is seen full, because the full flag comes from a synchronizer and cannot be
registered a cycle ahead, so the entry keeps its own write condition. The bus
stages are the only groups that load in fewer cycles than they would ungated.
A stage loads only with the valid or write bit of the stage before it, so
between words it holds the last word instead of shifting the idle bus. The
partition's configuration ports and input registers see this. After a
``STATUS`` read, for example, the configuration bus still carries the last
``FCW`` or ``CTRL`` word, where it used to carry the read's settings word.
Every reader takes a bus word only with its bit, so no setting and no block
port changes.

The MAC pipeline, the weight and term delay lines, the LMS update, the weight
port registers next to the macros and the term generator load in every cycle
and stay ungated. These other groups of 8 flops or more stay ungated too:

===================================  ==================  ==================================================================
Group                                Flops per instance  Reason
===================================  ==================  ==================================================================
chain input registers                128 and 24          weight read and configuration data, loaded in every cycle
tone pipeline, tap term register     10 to 32            load in every cycle
residual port registers              32                  load in every cycle, in the chain and in the top
TX FIFO read data                    32                  loads only at a pop request, once a beat, and the request is a slot
                                                         decode, not a register
FIFO pointer synchronizers           8 (two stages)      synchronizer
history SRAM write data              64                  loads in every cycle
delay bus stages                     32 each, 4          load in every cycle and carry no write bit
accepted request                     45                  loads in every cycle of IDLE
answer data, upper weight word       32 and 32           load on the engine's answer, whose valid bit comes from the weight
                                                         ports in that cycle with no register a cycle ahead
APB held fields and read data        45 and 32           load on ``apb_psel`` or the synchronized acknowledge of the same
                                                         ``pclk`` cycle, with no register a cycle ahead
===================================  ==================  ==================================================================

Targets
-------

The block signs off at 983.04 MHz when every level meets these targets. The
sign-off command measures most of them, and the project's own checks
(``make checks``) measure the rest.

=======================================  ==================================================  ==========================
Target                                   Limit                                               Measured by
=======================================  ==================================================  ==========================
setup and hold, both modes               slack >= 0 at SS, TT and FF with 5% OCV, per level  sign-off, flat timing check
                                         and flat across the hierarchy
hold buffers                             under 8% of standard-cell area per level            hold-buffer check
``core_clk`` skew                        80 ps in a partition, 100 ps flat                   clock check
``core_clk`` insertion                   350 ps in a partition, 595 ps from the block pin    clock check
SLVT                                     at most 25% of cells per level                      SLVT check
partition utilization                    58% routed (cells and taps over the core)           utilization check
channels between partitions              at most 12 um                                       utilization check
routing layers                           partition M1-M5, top M1-M7, M8 and M9 for power     sign-off routing
static IR drop                           3% per rail: 2.0% in a partition, 1.0% in the top   sign-off ir
scan chains                              at most 250 flops, inside one level                 scan check
throughput                               one residual per chain every 8 cycles               bench ``cycles_per_residual``
weight loop                              at most 24 cycles                                   bench ``weight_loop_cycles``
RX to residual                           at most 20 cycles                                   bench ``rx_to_residual_cycles``
=======================================  ==================================================  ==========================

Speed grade at 1,228.8 MHz
--------------------------

A faster modem runs its lanes at 153.6 Msps and its sample-rate PLL at
1,228.8 MHz (8 x 153.6 MHz). The speed grade is the delivered block, with the
``TX_SWAP`` field, closed at that clock. Every sample gives exactly the same
result as above, and the ports, registers, modes and memories stay as they
are. The clocks, the port budgets, the depth of the pipeline with the event
offsets that follow from it, and the width of the scan ports change.
The grade's RTL is the released RTL with the TX I/Q swap patch and the grade's
own patch applied to a copy, and its modules keep the names ``brisling_rxic``
and ``brx_chain``.

The targets of the Targets section hold for the grade, with one exception.
The 3% of static IR drop is shared as 1.0% in a partition and 2.0% in the top,
because the top's drop grows with the clock.

Clocks and port budgets of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===========  =========================  =================
Clock        Period                     Setup uncertainty
===========  =========================  =================
core_clk     0.813802 ns (1,228.8 MHz)  24.4 ps
rx_clk0-3    6.510417 ns (153.6 MHz)    195.3 ps
tx_clk       6.510417 ns (153.6 MHz)    195.3 ps
pclk         10 ns                      300 ps
scan_clk     10 ns                      300 ps
===========  =========================  =================

Setup uncertainty is 3% of each period, and hold uncertainty stays 8 ps. The
port budgets keep their share of the period and are rounded up as the
released ones are:

=================================  ===========  ==============================  =====================
Ports                              Clock        Budget                          Share of the period
=================================  ===========  ==============================  =====================
``rx_data<c>``, ``rx_valid<c>``    rx_clk<c>    input delay 2.7 ns              40% is 2.604 ns
``res_data<c>``, ``res_valid<c>``  core_clk     output delay 370 ps             45% is 366 ps
``tx_data``, ``tx_valid``          tx_clk       input delay 3.3 ns              50% is 3.255 ns
``apb_*``                          pclk         input and output delay 5.0 ns   as released
=================================  ===========  ==============================  =====================

Any crossing between clocks and any asynchronous input is bounded by one
``core_clk`` period, 0.8138 ns. A chain still gives one residual every 8
cycles, which is 153.6 Msps on each chain.

The minimum reset lengths of the Resets section stay as they are (40 ns, 33 ns
and 5 ns). In the grade four cycles are 26.0 ns for a lane or TX clock and
3.3 ns for ``core_clk``, so each reset still lasts at least four cycles of its
own clock, and the FIFO write sides catch the short core reset as released.

Weight loop of the grade
~~~~~~~~~~~~~~~~~~~~~~~~

At 0.8138 ns a stage holds about 630 ps of derated logic and wire at SS, so
the grade splits the multiply and the LMS step, accumulates in carry-save
form and resolves the sum in a stage of its own. The edges are counted as in
the Weight loop section, from the edge at which the macro samples the read
address of weight 0 of a frame:

===============  ============================================================  =====================
Edge             Step                                                          Released
===============  ============================================================  =====================
0 + k            macro read of weight k                                        the same
1 + k            top register next to the macro                                the same
2 + k            partition input register                                      the same
3 to 6           complex multiply, four stages                                 3 to 5, three stages
7 to 14          accumulate in carry-save form (weight 7 enters at edge 14)    6 to 13, ripple carry
15               resolve the accumulator                                       none
16 to 17         slice sum, subtract, round, sign of e                         14 to 15
18 + k, 19 + k   LMS step for weight k, two stages                             16 + k, one stage
20 + k           partition output register                                     17 + k
21 + k           top register next to the macro                                18 + k
22 + k           macro write of weight k                                       19 + k
===============  ============================================================  =====================

Every weight is written 22 edges after its read, so ``weight_loop_cycles`` is
23 against the limit of 24. Frames start on the 8-cycle grid and 22 is not a
multiple of 8, so one address is still never read and written in the same
cycle.

The delayed LMS of the Weight loop section is unchanged. Frame n-3 writes
weight k at edge k - 2 of frame n, two edges before frame n reads it at edge
k, so the bank holds every update up to frame n-3. The forwarding still covers
exactly the two frames whose writes are in flight, n-1 and n-2. The gain hold
of three frames is still enough, since the last write of a gain state that a
chain leaves lands 10 edges before the chain can read that state again.

Latency of the grade
~~~~~~~~~~~~~~~~~~~~

The pop moves to edge 13 of the frame, so that the sample meets the subtract
at edge 16 just in time. The residual leaves the partition's output register
at edge 18 and the top's register at edge 19. ``rx_to_residual_cycles``
therefore stays 6 against the limit of 20.

History range of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~

The history keeps its 256 words, so ``d_c`` still ranges over 256 samples (0
to 255). At 153.6 Msps that is 1.67 us, 20% shorter in time than the 2.08 us
of the released grade. An SoC that needs 2.08 us of alignment at 153.6 Msps
needs 320 words of history, which this grade does not have.

Scan ports of the grade
~~~~~~~~~~~~~~~~~~~~~~~

The added stages bring a partition to about 7,660 flops by our estimate, so
the grade sets ``KP`` = 35 and ``KT`` = 29 to keep about 220 flops a chain.
``NS = 4 KP + KT`` is then 169 instead of 151, and ``scan_in`` and
``scan_out`` of the top widen to 169 bits, as the partition's scan pins widen
to 35. This is the grade's only port change.

Bench timing contract of the speed grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model places the grade's events with the offsets below when it writes the
grade's cases. They are counted as in the Bench timing contract, and only two
rows differ from it. The pop moves two edges later with the subtract, and the
last weight write three edges later with the loop.

======================  =======  ===================================================================
Constant                Edges    Event
======================  =======  ===================================================================
``tx_decision``         0        TX FIFO decision of beat b
``history_write``       0        history write of beat b
``history_read``        1 + c    history read for chain c
``txh_valid``           7 + c    ``txh_valid`` of beat b sampled by chain c's input register
``frame_start``         8 + c    start of frame b of chain c, where CTRL and the gain are taken up
``weight_read``         11 + c   macro read of weight 0 in frame b of chain c
``pop``                 24 + c   pop decision of chain c for frame b
``residual``            6        residual of that frame valid at the top port, counted from the pop
``weight_write_end``    32       macro write of weight 7, counted from the frame start
``ctrl_lag``            8        CTRL is taken up at the first frame start at least this many edges
                                 after exec
``fcw_lag``             7        the same for FCW, which is loaded one edge after the frame start
``gain_lag``            7        the same for GAIN, through its register and the gain bus
``delay_lag``           7        DELAY is taken up at the first beat start at least this many edges
                                 after exec
``swap_take``           5        edge of beat b at which the term generator takes ``TX_SWAP`` for
                                 the sample of beat b
``swap_lag``            2        ``TX_SWAP`` applies from the first ``swap_take`` edge at least this
                                 many edges after exec
``sync_stages``         2        synchronizer stages of every crossing
``fifo_full_seen``      11       entries seen by a FIFO write side at which it stops writing
``reset_enter``         3        first edge of a domain in reset, counted after its reset falls
``reset_leave``         5        first edge of a domain out of reset, counted after its reset rises
``apb_request``         2        pclk edge at which the request leaves the APB slave
``apb_core_check``      1        pclk edge at which the slave looks at the core reset
``apb_ack``             1        core edges from exec to the acknowledge of a register access
``apb_ready``           2        pclk edges that follow the two synchronizer edges of the acknowledge.
                                 An access completes at the 4th ``pclk`` edge after the core edge of
                                 its acknowledge (two synchronizer edges, then ``apb_ready``)
``ctrl_settle``         26       core edges from exec to the earliest acknowledge of a CTRL write
``ctrl_ack``            6        core edges from the CTRL take-up to its acknowledge, once the chain
                                 reports the new enable
``weight_answer``       14 - 2c  core edges from exec to the acknowledge of a ``WDATA0`` read or a
                                 ``WDATA1`` write to chain c. A ``WDATA0`` or ``WDATA1`` access
                                 refused because its chain is enabled or its slice is at or above
                                 ``N_SLICE`` is acknowledged ``apb_ack`` after exec
``rx_status_lag``       6        core edges from an RX FIFO decision to its bit in ``STATUS``
``tx_status_lag``       5        core edges from a TX FIFO decision to its bit in ``STATUS``
``enable_status_lag``   5        core edges from an enable take-up to the drained bit that a
                                 register access sees
``write_status_lag``    4        core edges from the last weight write to the drained bit that a
                                 register access sees
``bank_clear``          72       core edges from the first edge out of a core reset until the
                                 register block accepts a request
======================  =======  ===================================================================

For example, the pop of chain 2 in beat 100 is at edge ``E(5 + 800 + 26)``,
and its residual is valid at the port in the cycle after ``E(837)``. The last
weight write of chain 0's frame 100 is at ``E(5 + 800 + 8 + 32)``.

Derivative with 16 PA gain states
---------------------------------

A handset with a finer PA gain ladder needs weight sets for 16 PA gain states
instead of 8. The derivative is the delivered block, with the ``TX_SWAP``
field, with weight banks twice as deep, at the released clocks. The
algorithm, the result of every sample in gain states 0 to 7, the functional
ports and their budgets, the clocks, the modes, the TX history and every
target of the Targets section stay as they are. Only the weight banks, the
width of the gain state and what follows from them change. The derivative's
RTL is the released RTL with the TX I/Q swap patch and the derivative's own
patch applied to a copy, and its modules keep the names ``brisling_rxic`` and
``brx_chain``.

The targets of the Targets section hold for the derivative, with one
exception. The 3% of static IR drop is shared as 1.0% in a partition and
2.0% in the top, because the deeper banks draw about twice the released SRAM
current in the top's band. For that analysis a ``fakeregfile_128x64`` draws
4.5 mW and the history 3.0 mW: the energy per access, fitted between the two
estimates of the Power section's SRAMs (about 1.0 pJ for a 64x64 bank at two
accesses a cycle, 4.9 pJ for the 256x64 history at five accesses in eight
cycles), grows about 2.2 times for twice the bits.

Memories of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~

==================  ======================  =============================  ===========================
Instance            Macro                   Size                           Use
==================  ======================  =============================  ===========================
``u_txh_sram``      ``fakeram_256x64``      256 x 64, single port          TX history, as released
``u_wbank<c>_<s>``  ``fakeregfile_128x64``  128 x 64 1R1W, 8.36 x 33.6 um  weights of slice s, chain c
==================  ======================  =============================  ===========================

The kit's view of ``fakeregfile_128x64`` has the timing and the access
energy of the 64x64 one and a 7-bit address, so the weight loop of the
Weight loop section, its edges and the macro's clock offset stay as they
are, and ``weight_loop_cycles`` stays 20 against 24.

Gain state and weight address
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The gain state is 4 bits wherever it is held: the ``GAIN`` field
(``GAIN[3:0]``), its core register, the gain bus to the chains, each chain's
taken-up state and its frame contexts, and the gain tag of every forwarding
entry, which matches the frame's state in all four bits. A weight is
addressed by ``{gain state[3:0], k[2:0]}``, 7 bits, on the chain's read and
write ports and in ``WADDR``, which takes the state in bits 6:3. A chain
takes up a new state at a frame start after three frames in its current
state, as released, so a state that is left and taken up again still never
has a write in flight, and two states that differ only in bit 3 are two
states like any others. A gain routine that writes bit 3 as zero sees the
released block: in states 0 to 7 every residual, every weight and every
register read is the delivered block's for the same register writes taken up
at the same edges. Only a write that the longer bank clear holds (next
section) is taken up later, and what follows from it moves with it (a held
``FCW`` write, for example, starts its tone later).

Bank clear and register access after reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the core reset the top writes zero to all 128 addresses of every weight
macro (128 cycles) before the register block accepts a request, so no chain
can be enabled before the banks are clear. A register access that arrives
during the clear is held, with ``apb_pready`` low, and completes when the
clear has ended, exactly as a released access that arrives during the
released clear. As released, an ``ID`` read and an access that fails in the
APB slave complete in the first cycle of the access phase, during the clear
too. The register block accepts its first request at E(141), 136 core edges
after the first edge out of the core reset (``bank_clear`` below, 64 more than
released). An access that software times to the end of the released clear
therefore completes about 65 ns (64 core cycles) later than on the delivered
block, and one that arrives later in the derivative's clear waits less (an
access issued 80 ns after the core reset reaches the register block at about
edge 100 and completes about 40 ns later than on the delivered block).

Identification
~~~~~~~~~~~~~~

``ID`` reads 32'h4252_5833 ("BRX3"). The delivered block reads 32'h4252_5832
and release 1.1 blocks 32'h4252_5831, so software tells the three apart by
``ID`` before it writes ``GAIN[3]`` or ``WADDR[6]``.

Scan of the derivative
~~~~~~~~~~~~~~~~~~~~~~

The derivative keeps ``KP`` = 31 and ``KT`` = 27 (``NS`` = 151, the released
scan ports), at most 250 flops a chain, each chain inside one level.

Bench timing contract of the derivative with 16 PA gain states
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model places the derivative's events with the offsets below when it
writes the derivative's cases. They are counted as in the Bench timing
contract, which stays as it is for the delivered block, and only one row
differs from it: the bank clear takes 64 more edges.

======================  =======  ===================================================================
Constant                Edges    Event
======================  =======  ===================================================================
``tx_decision``         0        TX FIFO decision of beat b
``history_write``       0        history write of beat b
``history_read``        1 + c    history read for chain c
``txh_valid``           7 + c    ``txh_valid`` of beat b sampled by chain c's input register
``frame_start``         8 + c    start of frame b of chain c, where CTRL and the gain are taken up
``weight_read``         11 + c   macro read of weight 0 in frame b of chain c
``pop``                 22 + c   pop decision of chain c for frame b
``residual``            6        residual of that frame valid at the top port, counted from the pop
``weight_write_end``    29       macro write of weight 7, counted from the frame start
``ctrl_lag``            8        CTRL is taken up at the first frame start at least this many edges
                                 after exec
``fcw_lag``             7        the same for FCW, which is loaded one edge after the frame start
``gain_lag``            7        the same for GAIN, through its register and the gain bus
``delay_lag``           7        DELAY is taken up at the first beat start at least this many edges
                                 after exec
``swap_take``           5        edge of beat b at which the term generator takes ``TX_SWAP`` for
                                 the sample of beat b
``swap_lag``            2        ``TX_SWAP`` applies from the first ``swap_take`` edge at least this
                                 many edges after exec
``sync_stages``         2        synchronizer stages of every crossing
``fifo_full_seen``      11       entries seen by a FIFO write side at which it stops writing
``reset_enter``         3        first edge of a domain in reset, counted after its reset falls
``reset_leave``         5        first edge of a domain out of reset, counted after its reset rises
``apb_request``         2        pclk edge at which the request leaves the APB slave
``apb_core_check``      1        pclk edge at which the slave looks at the core reset
``apb_ack``             1        core edges from exec to the acknowledge of a register access
``apb_ready``           2        pclk edges that follow the two synchronizer edges of the acknowledge.
                                 An access completes at the 4th ``pclk`` edge after the core edge of
                                 its acknowledge (two synchronizer edges, then ``apb_ready``)
``ctrl_settle``         26       core edges from exec to the earliest acknowledge of a CTRL write
``ctrl_ack``            6        core edges from the CTRL take-up to its acknowledge, once the chain
                                 reports the new enable
``weight_answer``       14 - 2c  core edges from exec to the acknowledge of a ``WDATA0`` read or a
                                 ``WDATA1`` write to chain c. A ``WDATA0`` or ``WDATA1`` access
                                 refused because its chain is enabled or its slice is at or above
                                 ``N_SLICE`` is acknowledged ``apb_ack`` after exec
``rx_status_lag``       6        core edges from an RX FIFO decision to its bit in ``STATUS``
``tx_status_lag``       5        core edges from a TX FIFO decision to its bit in ``STATUS``
``enable_status_lag``   5        core edges from an enable take-up to the drained bit that a
                                 register access sees
``write_status_lag``    4        core edges from the last weight write to the drained bit that a
                                 register access sees
``bank_clear``          136      core edges from the first edge out of a core reset until the
                                 register block accepts a request
======================  =======  ===================================================================

A request that reaches the register block before the clear ends (by the rule
of the Bench timing contract for exec) is accepted at E(141), 136 edges after
the first edge out of reset, and completes ``apb_ack`` and ``apb_ready`` later
as there. Every later access keeps the order in which the bench issues them.
