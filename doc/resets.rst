Resets
======

``fabric_rst_n`` and ``core_rst_n`` are asynchronous and active low. Inside the
engine each one is asserted at once and released at the second rising edge of
its own clock after the pin rises. The two sides of the packet FIFO then run a
handshake across the clocks, so that either reset alone, or both in any order,
leaves the FIFO empty on both sides and the decoder on a packet header.

Reset length
------------

Each reset pin must stay low for at least three cycles of each clock, that is
30 ns with the nominal 100 MHz ``fabric_clk`` and 140 MHz ``core_clk``. Both
clocks must run during a reset and until ``pkt_ready`` is high again.

The length is set by the other clock domain, which must see every reset in its
synchronizer. A pulse that it misses can stop the packet input for good, with
one side of the FIFO waiting for a reset that the other side never saw. A pulse
of two cycles can also hand the decoder a stale word.

At power-up both pins are low. They may be released in either order.

What the ports show
-------------------

.. list-table::
   :header-rows: 1

   * - Port
     - ``fabric_rst_n`` low
     - ``core_rst_n`` low
   * - ``pkt_ready``
     - low from the falling edge of the pin
     - low from at most four ``fabric_clk`` edges after the falling edge
   * - ``pkt_ready`` after the release
     - high after the recovery
     - high after the recovery. The rest of the packet that was cut is then
       taken and dropped.
   * - ``vtx_valid``
     - not affected. Vertices decoded before the reset still leave.
     - low from the falling edge of the pin
   * - ``vtx_valid`` after the release
     - not affected
     - low until the first new vertex

A fabric reset drops every word that the core had not yet read, and the decoder
drops the packet it had started. The command processor must start again with a
header. A core reset drops every word in the FIFO, and the command processor may
carry on with the packet it was sending. A core reset also returns the
configuration to its state after power-up and clears the microcode flag, so
the engine ignores vertices until the microcode has been loaded again (see
Microcode load in the interface specification).

Packets lost by a fabric reset
------------------------------

A fabric reset can drop packets that ``pkt_ready`` took in full. The FIFO
holds eight words and its input register a ninth, so a configuration packet
that waits at the decoder for the lanes can have complete packets behind it,
and all of them are lost with it. A MATRIX packet held there, for example,
leaves room for a whole ENABLE packet behind its payload. The
command processor cannot tell which packets were lost. Vertices that the decoder
had taken are not lost. They still leave, computed with every packet ahead of
them, since the decoder takes packets in order.

After a fabric reset the command processor recovers in four steps.

1. It waits for ``pkt_ready``.
2. It sends a FLUSH packet and then waits until the output is quiet. The
   wait ends once ``vtx_valid`` has stayed low and ``vtx_ready`` high for
   8,192 ``core_clk`` cycles in a row, and starts again whenever
   ``vtx_valid`` is high or ``vtx_ready`` is low. At the end of the wait it
   counts the vertices that left since the reset.
3. It sends its whole configuration again: the microcode image in one
   MICROCODE packet, 15 modelview pops and one projection pop (a pop at level
   0 is ignored), the MATRIX of each stack level with a push between levels up
   to the current ones, VIEWPORT, a LIGHT packet for every light it has loaded,
   MATERIAL, LIGHTMODEL, and ENABLE last.
4. It sends again, in order, every vertex after the last one that left.

Every packet of step 3 sets state that does not depend on what was there
before, so the result is the same whether a lost packet had taken effect or
not. The 8,192 cycles are more than the longest time between two output
vertices of the stock programs with packets sent back to back. With eight
spot lights, attenuation and two-sided lighting a pair takes 1,800 cycles,
and the longest gap, 4,945 cycles, falls across an ENABLE that turns
lighting off, eight LIGHT packets, a MATERIAL and an ENABLE that turns it
on again, since the derived-matrix and light-prepare programs and the copy
of the staged lights run in it (bench run ``test=reset_fabric``). A host
with longer programs of its own waits correspondingly longer.

Recovery
--------

``pkt_ready`` is high again at most 16 ``fabric_clk`` cycles after the later of
the two pins rises. Between the release and ``pkt_ready`` lie the reset
synchronizer and four crossings (the core's CLEAR and release to the fabric, the
fabric's WAIT to the core, and the core's RUN back to the fabric). Each crossing
takes up to three edges of the receiving clock, plus one for the state register.
For a core reset at the nominal clocks this adds up to about 144 ns, or 15
``fabric_clk`` cycles. The FIFO bench, with the clocks up to 3% off nominal,
measured at most 13 cycles.

Recovery at 160 MHz
~~~~~~~~~~~~~~~~~~~

The 160 MHz grade runs ``core_clk`` at 6.25 ns and keeps ``fabric_clk`` at
10 ns. After a reset of one pin ``pkt_ready`` then comes back within the
windows below, counted as the ``fabric_clk`` edges after the release at which
``pkt_ready`` is still low. A reset of both pins is held to the limit of 16
cycles alone, as at the nominal clocks.

.. list-table:: Recovery windows with ``core_clk`` at 6.25 ns, ``fabric_clk`` cycles
   :header-rows: 1

   * - Reset
     - Functional
     - ``test_mode`` high
   * - ``core_rst_n`` alone
     - 9 to 11
     - 8 or 9
   * - ``fabric_rst_n`` alone
     - 10
     - 8
   * - both pins
     - at most 16
     - at most 16

We derived the windows with the edge-level model of the reset synchronizers
and both sides of the handshake that gives the windows at the nominal clocks
(Verification, Recovery windows), with the core period set to 6,250 ps::

   python3 tests/cases/recovery_windows.py --core-ps 6250

For each reset and mode the model releases the pin at 5,000 random times, with
both clocks at random phases and every reset edge at least 30 ps away from a
clock edge, and takes the fewest and the most cycles. The same run at 7,142 ps
gives the nominal windows. The faster core side takes one cycle off the upper
end of each window, and two off that of a core reset in test mode. The lower
ends stay where they are at the nominal clocks, so a handshake that lets
``pkt_ready`` back early shows at both periods.
