=========================
Clone engine: integration
=========================

1 Block
=======

``clone_engine`` is delivered as one hardened block with its GDS, LEF, Liberty,
netlist, SPEF and SDC. Its die is about 291 x 195 um around a core of about 287
x 191 um. The outline is set from the netlist at RTL freeze and is then fixed
for both revisions. The block routes signals on M1 to M7 and uses M8 and M9 for
power only. The ports and registers are specified in *Clone engine: ports and
registers*, and the floorplan in *Clone engine plan*.

2 Pins and neighbours
=====================

The pins lie on the upper part of three edges, above the bank columns. The
south edge has no pins. The groups are listed below with their neighbours and
external delays.

========= =================================== ====================== ===================
Edge      Ports                               Neighbour              External delay
========= =================================== ====================== ===================
West      ``clone_req_*``, ``clone_cpl_*``    Command processor      40% of ``clk_core``
West      ``reg_*``                           Command processor      2.25 ns of
                                                                     ``clk_reg``
West      ``clk_core``, ``clk_reg``,          Chip clocks and resets None
          ``rst_core_n``, ``rst_reg_n``
West      ``scan_en``, ``scan_in``            Test controller        50% of 10 ns
North     ``axi_*``                           Fabric router, two     50% of ``clk_core``
                                              tiles away
East      ``copy_*``                          Copy DMA               45% of ``clk_core``
East      ``scan_out``                        Test controller        50% of 10 ns
========= =================================== ====================== ===================

Every data port is registered at the boundary. The external delays are counted
from the mean clock arrival at the block's port registers, which lie within 30
ps of that mean. The block expects a ``BUFx4_ASAP7_75t_R`` driving each input,
10 fF on each ``axi_*`` output (the wire to the first repeater toward the
fabric router) and 5 fF on the others. In the 880 MHz revision the same
percentages apply to the shorter period.

3 Clocks
========

``clk_core`` runs at 850 MHz, and at 880 MHz in the faster revision.
``clk_reg`` runs at 200 MHz and has no phase relation to ``clk_core``. The chip
must declare the two clocks asynchronous. The block's own crossing is
constrained and checked inside the block (section 5), and no chip-level path
crosses between them through the block. In scan shift both clocks run at 100
MHz.

4 Resets
========

4.1 The core reset and the AXI4 link
------------------------------------

``rst_core_n`` is also the ARESETn of the AXI4 link. The chip must connect the
fabric router's reset for this link to the same net, so that both ends reset
together. Transactions outstanding at a reset are abandoned on both ends. A
fabric that kept running would deliver responses to IDs that the engine reuses
after the reset, and their data would be taken as fills or descriptors.

The engine's AXI4 valids and readies (``axi_awvalid``, ``axi_wvalid``,
``axi_arvalid``, ``axi_bready``, ``axi_rready``) fall as soon as ``rst_core_n``
falls, through the asynchronous clear of the reset synchronizer and one gate,
without waiting for a clock edge. Their fall is not timed to ``clk_core``, and
the block's constraints bound it to one ``clk_core`` period after the pin. The
fabric is in reset on the same pin at that moment and must not act on them. The
engine ignores the fabric's valids and readies from the same moment.

On release, the AXI4 gates open at the second or third rising edge of
``clk_core`` after the pin rises, and no AXI4 valid rises before the fourth
edge. The fabric must have left reset by then, or keep its readies low while in
reset, because a request that it took while in reset would be lost. The chip
must hold ``rst_core_n`` low for at least 5 ``clk_core`` cycles with the clock
running, or for the fabric's own minimum if that is longer.

4.2 The other core ports
------------------------

``clone_req_ready``, ``clone_cpl_valid`` and ``copy_valid`` change only on a
rising edge of ``clk_core``. They fall at the second edge after ``rst_core_n``
falls and may rise again from the second or third edge after it rises. The
command processor and the copy DMA keep running through the engine's reset and
see these signals change only at their clock edges.

A completion or copy descriptor that is offered when the reset asserts is
withdrawn without a transfer. This is the one case in which a valid falls
before its transfer, and both neighbours must accept it. A request that the
command processor offers during the reset is not taken, and stays with it.

4.3 The register port reset
---------------------------

``rst_reg_n`` resets only the register port's side of the handshake. The chip
must hold it low for at least 4 ``clk_reg`` cycles with the clock running. An
access cut by it gets no ``reg_ack``. If its request had already reached the
core domain, the access still takes place there, so the register master must
treat a cut write as possibly done and repeat it. ``reg_ack`` changes only on a
rising edge of ``clk_reg``.

A core reset alone leaves the register port waiting. The access that it cut
takes place about 15 ``clk_core`` cycles after the core leaves reset, against
the registers' reset values, and then completes.

5 Register port crossing
========================

The register port is a request and acknowledge handshake on ``clk_reg``,
described in section 2.5 of *Clone engine: ports and registers*. The access
crosses into ``clk_core`` inside the block as a four-phase exchange of two
levels, each through a two-flop synchronizer. Address, write data and read data
are held stable by their sender and sampled only after the synchronized level
changes, and every path between the domains is bounded to one ``clk_core``
period.

An access takes about four cycles of each clock, about 25 ns, and its length
varies by up to one cycle of each clock with their phase. The register master
must not assume a fixed latency, and must keep ``reg_write``, ``reg_addr`` and
``reg_wdata`` stable until ``reg_ack``.

6 Power
=======

6.1 Bumps and supply points
---------------------------

The block has one supply pair, VDD and VSS, at 0.7 V nominal. The chip's bumps
feed M9 directly over the block. Each rail's bumps lie on a 50 um square grid,
VSS offset from VDD by 25 um, with 16 um pads. The block's supply pins are its
M9 straps, 1.6 um wide, with one of each net every 10 um and VSS 5 um from VDD.
Every pad therefore covers at least one strap of its own net wherever the bump
grid falls, and the block needs no alignment to it. The pads must connect only
to the straps of their own net.

The block owns M8 and M9 inside its outline. The chip routes no signal on them
over the block.

The block's own IR analysis takes its supply points at the M9 under each pad
that lies wholly inside the outline, for an assumed grid with VDD bumps at (18
+ 50i, 8 + 50j) um and VSS bumps at (43 + 50i, 33 + 50j) um from the block's
origin. The chip repeats the analysis with its real bump positions.

6.2 IR drop
-----------

The block's limit is a static drop of 3% on each rail, 21 mV at 0.7 V, counted
from the M9 under the bump pads to every cell and macro pin. The drops of the
levels add, and the limit is shared out between them. The drop in the package,
at the bumps and in any chip wiring above M9 is not part of the block's 21 mV
and must come out of the chip's own share of its budget.

The block's IR analysis uses the workload run's power, with each macro counted
at the figures below, added to what its Liberty states. The block's grid is
sized for a total of 150 mW.

===================== ======= ===============
Macro                 Count   mW each
===================== ======= ===============
``fakeram_256x128``   8       4.0
``fakeram_256x64``    3       2.5
``fakeram7_128x64``   8       2.5
``fakeregfile_64x64`` 2       1.0
Total                 21      61.5 (all)
===================== ======= ===============

7 Reserved M7 tracks
====================

Every third M7 track over the block is kept for the flash-channel buses that
the chip runs across it from north to south. M7 is vertical with a 0.064 um
pitch, and its first track lies 0.016 um from the block's west edge. The
reserved tracks are numbers 0, 3, 6 and so on, at 0.016 + 0.192k um from the
west edge. No block shape lies on them, power included, and the block has no
pin on M7.

The chip must place the block so that these tracks coincide with its bus
tracks, that is with the block's west edge on a 0.192 um step of the chip's M7
grid. This alignment is exact, whereas the bumps need none (section 6.1).

The block's own M7 wires, signal and power, may lie on the tracks on either
side of a reserved track at minimum spacing. The block's timing is signed off
without the bus wires. The coupling between the buses and those wires is left
to the chip's timing and signal-integrity analysis. The block's M6 and M8 power
straps lie below and above the buses.

8 Scan
======

The block has 16 scan chains, 15 on ``clk_core`` and one (bit 15) on
``clk_reg``. They enter on ``scan_in[15:0]`` at the west edge and leave on
``scan_out[15:0]`` at the east edge. Each chain inverts, because the scan
flip-flops have only an inverted output. In shift mode ``scan_en`` is high,
both clocks run at 100 MHz and both resets are held high. In functional mode
the chip holds ``scan_en`` low. The two flip-flops of the AXI4 reset
synchronizer are not on any chain.

9 Software rules
================

The rules below are for the software that drives the engine. Each follows from
*Clone engine: ports and registers*.

- Flush before a core reset. Completed increments may still be only in the bank
  caches, and a core reset drops them. Software writes FLUSH and waits for
  FLUSH_BUSY to fall before it asserts ``rst_core_n``.
- Write INVALIDATE after every change to a map. A descriptor changed without it
  may still be used.
- Do not read or write refcount memory, from software or any other agent, while
  the engine holds lines, that is before a flush has ended.
- Change the base, shift and size registers only while IDLE is high.
- After an error, clear it with CLEAR_ERROR, read the captured line, flush, and
  then repair the captured line in memory.
- Clear the destination entries of unmapped source blocks, for which the engine
  writes nothing.
- After a core reset the sequence number, the ring indices and every register
  are back at their reset values. Requests that had no final completion are
  abandoned and must be sent again. Their copy descriptors that had already
  left may have been carried out, and are sent again with the request.
- Repeat a register write that a register port reset cut short.