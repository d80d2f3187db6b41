Brisling-RXIC interface
=======================

Brisling-RXIC is reached through the ports of ``brisling_rxic`` and its APB
registers, and the chain partition ``brx_chain`` through its own ports.
Arithmetic, timing on the beat grid and the reset rules are in the
specification (*Brisling-RXIC specification*).

Top ports
---------

All buses are little-endian packed vectors. ``c`` is the chain, 0 to 3.

=====================  =====  ======  ==========  =========================================================
Port                   Dir    Width   Clock       Function
=====================  =====  ======  ==========  =========================================================
``core_clk``           in     1                   processing clock, 983.04 MHz
``core_rst_n``         in     1       async       core reset, active low
``rx_clk<c>``          in     1                   lane c clock, 122.88 MHz
``rx_rst_n<c>``        in     1       async       lane c reset, active low
``rx_data<c>``         in     32      rx_clk<c>   received sample, I in 31:16, Q in 15:0
``rx_valid<c>``        in     1       rx_clk<c>   ``rx_data<c>`` holds a sample
``res_data<c>``        out    32      core_clk    residual, I in 31:16, Q in 15:0
``res_valid<c>``       out    1       core_clk    one-cycle strobe for ``res_data<c>``
``tx_clk``             in     1                   TX clock, 122.88 MHz
``tx_rst_n``           in     1       async       TX reset, active low
``tx_data``            in     32      tx_clk      transmitted sample, I in 31:16, Q in 15:0
``tx_valid``           in     1       tx_clk      ``tx_data`` holds a sample
``pclk``               in     1                   APB clock, 100 MHz
``apb_presetn``        in     1       async       APB reset, active low
``apb_psel``           in     1       pclk        APB4 select
``apb_penable``        in     1       pclk        APB4 enable
``apb_pwrite``         in     1       pclk        APB4 write
``apb_paddr``          in     12      pclk        byte address
``apb_pwdata``         in     32      pclk        write data
``apb_pstrb``          in     4       pclk        write strobes, must be 4'hF on a write
``apb_pprot``          in     3       pclk        accepted and ignored
``apb_prdata``         out    32      pclk        read data, zero when not reading
``apb_pready``         out    1       pclk        access complete
``apb_pslverr``        out    1       pclk        access failed, valid with ``apb_pready``
``scan_clk``           in     1                   test clock, replaces every clock in shift
``scan_mode``          in     1       static      test mode: clock muxes and reset bypass
``scan_en``            in     1       scan_clk    shift enable
``scan_in``            in     NS      scan_clk    chain inputs, ``NS = 4 KP + KT``
``scan_out``           out    NS      scan_clk    chain outputs
=====================  =====  ======  ==========  =========================================================

Every RX lane and the TX input take a sample on every rising edge of their
clock once their reset has been released. ``rx_valid<c>`` and ``tx_valid`` may
be low in any cycle: a lane gap gives no residual for that sample, and a TX gap
acts as a zero sample.

Partition ports
---------------

Every partition port on ``core_clk`` is registered inside the partition, and
its partner in the top is a register next to the partition pin or macro.
``txh_valid`` also drives the enable of the history word's clock gate
directly, and that gate's clock pin sees the edge up to 130 ps before the
partition's flops.

=====================  =====  =============  ==========  =======================================================
Port                   Dir    Width          Clock       Function
=====================  =====  =============  ==========  =======================================================
``core_clk``           in     1                          processing clock
``rx_clk``             in     1                          lane clock
``core_rst_n``         in     1              async       core reset, raw
``rx_rst_n``           in     1              async       lane reset, raw
``scan_mode``          in     1              static      test mode
``scan_en``            in     1              scan_clk    shift enable
``scan_in``            in     KP             scan_clk    chain inputs
``scan_out``           out    KP             scan_clk    chain outputs
``rx_data``            in     32             rx_clk      lane sample
``rx_valid``           in     1              rx_clk      lane valid
``res_data``           out    32             core_clk    residual
``res_valid``          out    1              core_clk    residual strobe
``txh_data``           in     64             core_clk    history word ``{t3, t2}``
``txh_valid``          in     1              core_clk    one cycle per beat, starts a frame
``cfg_we``             in     1              core_clk    write to a chain setting
``cfg_addr``           in     4              core_clk    0 CTRL, 1 to 8 FCW0 to FCW7
``cfg_wdata``          in     32             core_clk    setting value
``gain``               in     3              core_clk    gain state
``sts_under``          out    1              core_clk    one-cycle strobe: RX FIFO underflow
``sts_over``           out    1              core_clk    one-cycle strobe: RX FIFO overflow
``sts_enabled``        out    1              core_clk    the enable now in effect
``sts_drained``        out    1              core_clk    disabled in effect and no weight write in flight
``wrd_addr``           out    6 N_SLICE      core_clk    weight read address of slice s in bits 6s+5:6s
``wrd_en``             out    N_SLICE        core_clk    weight read enable
``wrd_data``           in     64 N_SLICE     core_clk    weight read data, from the top's register
``wwr_addr``           out    6 N_SLICE      core_clk    weight write address
``wwr_en``             out    N_SLICE        core_clk    weight write enable
``wwr_data``           out    64 N_SLICE     core_clk    weight write data
=====================  =====  =============  ==========  =======================================================

Registers
---------

The APB slave is in the ``pclk`` domain. Every register except ``ID`` lives in
the ``core_clk`` domain, and every access to one is carried out there through a
request and acknowledge handshake, with ``apb_pready`` low until it completes.
An APB reset alone therefore changes no setting. ``ID`` and every access that
fails on its address or strobes complete in the first cycle of the access
phase. An access whose setup phase starts after ``apb_presetn`` rises but
before the slave leaves reset (``reset_leave``) waits with ``apb_pready`` low
and is carried out once the slave is out of reset.

=============================  ======  ======  ===========================================================
Address                        Name    Access  Fields
=============================  ======  ======  ===========================================================
0x000                          ID      RO      32'h4252_5832
0x004                          GAIN    RW      [2:0] gain state, global; [24] ``TX_SWAP``, I and Q of
                                               every TX sample exchanged
0x008                          STATUS  RO/W1C  [3:0] ``rx_under`` of chain c in bit c, [7:4] ``rx_over``,
                                               [8] ``tx_under``, [9] ``tx_over`` (write 1 to clear);
                                               [19:16] chain c drained (read only)
0x010                          WADDR   RW      [5:0] weight address {gain, k}, [9:8] slice, [13:12] chain
0x014                          WDATA0  RW      weight bits 31:0, see below
0x018                          WDATA1  RW      weight bits 63:32, see below
0x100 + 0x40 c                 CTRL    RW      [0] enable, [12:8] ``mu``
0x104 + 0x40 c                 DELAY   RW      [7:0] history delay ``d_c``
0x108 + 0x40 c + 4 j           FCW     RW      [23:0] frequency word of tone j, j = 0 to 7
=============================  ======  ======  ===========================================================

Unused bits read as zero and are ignored on write. Every register resets to
zero with ``core_rst_n``.

``ID`` reads 32'h4252_5832 ("BRX2"). Release 1.1 blocks read 32'h4252_5831 and
have no ``TX_SWAP``, so software tells them apart by ``ID`` before it sets the
field.

``TX_SWAP`` (``GAIN[24]``) tells the term generator to take every TX sample
with I and Q exchanged, for a transmit front end that delivers a spectrally
inverted feed. It is a field of ``GAIN`` because both describe the TX feed
that the weights were trained on, and because a free field of an existing
register leaves the address decoder, the error rules and the APB slave as
they are. A write sets the gain state and the field together, so software
changes one with a read-modify-write. Note that a gain routine written for
release 1.1, which writes the gain state with the upper bits zero, clears
``TX_SWAP`` on a 1.2 block; software that sets the field must own every
``GAIN`` write, and ``ID`` tells it which block it drives. The field takes
effect for whole samples, at the beat that the specification's timing
contract gives (``swap_lag``), and a read returns the value written. Words
already in the history keep their orientation until the chains' delays have
passed over them (*Brisling-RXIC specification*, TX path), so chain c sees
the change ``d_c + 1`` beats after the first exchanged sample, while a gain
state written in the same access is taken up at a frame start after the
three-frame dwell. The two don't reach a chain together, so we recommend
changing ``TX_SWAP`` with the chains disabled, or without a gain change in the
same write. Only ``core_rst_n`` clears the field; an APB or TX reset alone
leaves it as it is.

Weight access. A write to ``WDATA0`` stages the low half. A write to ``WDATA1``
commits ``{pwdata, staged low half}`` to the weight at ``WADDR``. A read of
``WDATA0`` reads the weight at ``WADDR`` from its macro, returns bits 31:0 and
holds bits 63:32. Every read of ``WDATA1`` returns the half held by the last
``WDATA0`` read (zero after the core reset), and writes and failed accesses
leave it. A weight access waits until the chain has drained its last weight
write.

Errors. The access ends with ``apb_pslverr`` and changes nothing when:

- the address is not in the table (``apb_paddr[1:0]`` other than 0 included),
- a write has ``apb_pstrb`` other than 4'hF, or writes ``ID``,
- it reaches ``WDATA0`` or ``WDATA1`` while the chain named in ``WADDR`` is
  enabled, or ``WADDR`` names a slice at or above ``N_SLICE``,
- the core is in reset, as seen in the ``pclk`` domain.

Order where requests meet
-------------------------

=====================================  ===========================================================================
Where                                  Outcome
=====================================  ===========================================================================
history slot                           one access per slot (write in slot 0, chain c in slot 1+c), never two
weight macro, chain read and write     same address never in one cycle (frames on the 8-cycle grid, 19 edges apart)
weight macro, APB against a chain      APB reaches a macro only while its chain is disabled and drained
weight macro, bank clear against all   the clear runs after the core reset, before any register access completes
CTRL write against a running chain     taken up at the next frame start, the access completes once it is in effect
GAIN write against running chains      each chain takes the new state at a frame start after three frames in its
                                       current state, in any order between chains
GAIN write against TX samples          ``TX_SWAP`` applies from one beat's sample on, to both halves at once
FCW write                              taken up at the next frame start, and the NCO keeps its phase
DELAY write                            taken up at the next beat, and the fill rule follows the new delay
STATUS write against a new event       a write whose exec (the core edge that accepts it) is edge X clears, of
                                       the bits that it writes with 1, those that a read with exec X returns; a
                                       bit that first shows at X + 1 or later stays set
APB reset during a handshake           the core finishes the request (a cut write then takes effect) or ignores
                                       it, and no other setting changes
core reset during an APB access        an access still waiting for its acknowledge when the ``pclk`` domain enters
                                       the core reset (``reset_enter``) ends with ``apb_pslverr`` at the next
                                       ``pclk`` edge; one whose acknowledge the slave has already seen completes
                                       normally
=====================================  ===========================================================================

Speed grade at 1,228.8 MHz
--------------------------

The speed grade has the ports and registers above, and only its clocks, its
port budgets and the width of its scan ports differ.

=============  =========================  =================================  ==================================
Clock          Period                     Ports                              Budget
=============  =========================  =================================  ==================================
``core_clk``   0.813802 ns (1,228.8 MHz)  ``res_data<c>``, ``res_valid<c>``  output delay 370 ps
``rx_clk<c>``  6.510417 ns (153.6 MHz)    ``rx_data<c>``, ``rx_valid<c>``    input delay 2.7 ns
``tx_clk``     6.510417 ns (153.6 MHz)    ``tx_data``, ``tx_valid``          input delay 3.3 ns
``pclk``       10 ns                      ``apb_*``                          input and output delay 5.0 ns
``scan_clk``   10 ns                      every port in shift                input and output delay 5.0 ns
=============  =========================  =================================  ==================================

Any crossing between clocks and any asynchronous input is bounded by one
``core_clk`` period (0.8138 ns). A lane delivers 153.6 Msps, and a chain gives
one residual every 8 ``core_clk`` cycles as before. ``DELAY`` still spans 256
samples, which at 153.6 Msps is 1.67 us instead of 2.08 us.

The scan ports are the only port change. The grade has ``KP`` = 35 and ``KT``
= 29, so ``scan_in`` and ``scan_out`` of the top are ``NS`` = 169 bits wide
(151 in the released grade), and those of the partition 35 bits.

In the weight macros a chain writes a weight 22 edges after it reads it (19
in the released grade). 22 is not a multiple of 8 either, so one address is
still never read and written in one cycle. Every other outcome in the table of
the previous section is the same.

Derivative with 16 PA gain states
---------------------------------

The derivative has the top ports of the delivered block, with their clocks,
budgets and scan widths (``KP`` = 31, ``KT`` = 27, ``NS`` = 151). Only the
gain state, the weight address and the ``ID`` value widen or change
(*Brisling-RXIC specification*, Derivative with 16 PA gain states).

Partition ports that differ from the table of the Partition ports section:

=====================  =====  =============  ==========  =======================================================
Port                   Dir    Width          Clock       Function
=====================  =====  =============  ==========  =======================================================
``gain``               in     4              core_clk    gain state, 0 to 15
``wrd_addr``           out    7 N_SLICE      core_clk    weight read address ``{gain, k}`` of slice s in bits
                                                         7s+6:7s
``wwr_addr``           out    7 N_SLICE      core_clk    weight write address ``{gain, k}``, as ``wrd_addr``
=====================  =====  =============  ==========  =======================================================

Registers that differ from the table of the Registers section:

=============================  ======  ======  ===========================================================
Address                        Name    Access  Fields
=============================  ======  ======  ===========================================================
0x000                          ID      RO      32'h4252_5833
0x004                          GAIN    RW      [3:0] gain state, global; [24] ``TX_SWAP``
0x010                          WADDR   RW      [6:0] weight address {gain, k} (gain state in 6:3), [9:8]
                                               slice, [13:12] chain
=============================  ======  ======  ===========================================================

``ID`` reads 32'h4252_5833 ("BRX3"), so that software tells the derivative
from the delivered block (32'h4252_5832) before it writes ``GAIN[3]`` or
``WADDR[6]``. A gain routine that writes ``GAIN[3]`` and ``WADDR[6]`` as zero
drives the derivative exactly as the delivered block, except that the first
register access after a core reset completes later (next paragraph), and a
setting that it writes is taken up correspondingly later. Every
other register, field, error rule and outcome of the Order where requests
meet section is the delivered block's.

After the core reset the top clears all 128 words of every weight bank, which
takes 128 core cycles instead of 64. A register access that arrives during
the clear waits with ``apb_pready`` low and completes when the clear has
ended, as on the delivered block, so the first access may complete up to
about 65 ns later than there.
