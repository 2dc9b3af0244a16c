==============================================
Checks that the lost-packet resets are held
==============================================

``test=reset_fabric`` ends with two fabric resets that should lose complete
packets, as in row P6 of the design review. A MATRIX (then a VIEWPORT) waits at
the decoder behind vertices still in the lanes, an ENABLE is taken in full
behind it, and the reset drops them all. The host's recovery gives the same
beats whether the packets were lost or taken, so the beats could not tell
whether the reset still fell in that case. A stimulus whose reset came after
the decoder had read the ENABLE, or one in which the MATRIX was never held,
passed the old bench. We confirmed this on both faults below, with the markers
stripped from their stimulus so that the old bench could read it.

The fix has two parts. The generator now writes a marker (op ``0x0F``) just
before each held packet's header, with the words that the port must take from
that header on, the output number of the last vertex ahead of the packet, and
whether a word must wait at the closed port. At the fall of the next fabric
reset the bench counts the handshakes (``pkt_valid`` and ``pkt_ready`` at a
fabric edge) and checks the three. The ports cannot show the decoder's state,
so ``make probe-reset-fabric`` builds the bench again with
``tests/probes/reset_fabric_probe.sv``, which binds a probe into
``tnl_decoder`` and ``tnl_fifo``, and runs the run over phase seeds 1 to 4. At
each marked reset it requires the held header to be the last one the decoder
popped, the decoder to hold the packet with no payload word read, and the
ENABLE header to follow the held payload among the unread words. The probe
file is not in the bench's list, so the sign-off's design check never sees it.
CI runs it after the sign-off bench.

The two events with seed 1, from the bench and the probe::

  tnl_tb: held packet 1 (type 2) at core cycle 48268: 10 words taken from its header on, 10 required; vertices out 372, the last ahead of it is 413; pkt_valid 1 and pkt_ready 0
  tnl_tb: held packet 2 (type 8) at core cycle 66059: 9 words taken from its header on, 9 required; vertices out 424, the last ahead of it is 435; pkt_valid 1 and pkt_ready 1
  reset_fabric probe: event 1 at core cycle 48268, decoder in S_JOB holding 0208000000000000, 8 payload words unread, ENABLE 0700000000000501 in the input register
  reset_fabric probe: event 2 at core cycle 66059, decoder in S_WAIT_IDLE holding 0803000000000000, 3 payload words unread, ENABLE 070000000001ff01 in FIFO entry 1

The first MATRIX is held in ``S_JOB``, because the decoder still waits to hand
over the partly filled vertex buffer, and the ENABLE is the ninth word, in the
input register. Over phase seeds 1 to 40 the first reset fell at core cycle
48,264 to 48,270 and the second at 66,055 to 66,064, and every seed passed. So
did seeds 1 to 10 with random initial values (``+verilator+rand+reset+2``).

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After
   * - sign-off design and bench
     - 14 of 14, 16 of 16
     - 14 of 14, 16 of 16
   * - ``test=reset_fabric`` core cycles, words sent, beats
     - 129,013, 4,377, 830
     - 129,013, 4,377, 830
   * - twelve runs, Verilator wall time together
     - 2.78 s
     - 2.53 s
   * - ``reset_fabric.stim`` commands
     - 5,205
     - 5,207
   * - late reset (fault a)
     - passes
     - bench and probe fail
   * - MATRIX not held (fault b)
     - passes
     - bench and probe fail

``python3 tests/cases/gen_cases.py`` rewrites every case. Only
``reset_fabric.stim`` changes, by the two markers. Every ``.exp`` file is
byte-identical.

Faults
------

Both faults are ``[[fault]]`` entries of the sign-off, each caught once by
the bench and once by the probe. The patches change the generator, and the
fault's build writes the run again.

.. list-table::
   :header-rows: 1

   * - Fault
     - Bench
     - Probe
   * - ``reset_fabric_late.patch``: the first reset after the ninth word of
       the MATERIAL behind the held MATRIX
     - ``held packet 1: vertex 413, the last ahead of it, left before the
       fabric reset``
     - ``last header popped 0509000000000000 (type 5), the held packet is
       0208000000000000``
   * - ``reset_fabric_not_held.patch``: no vertices ahead of the first MATRIX
     - ``held packet 1: vertex 363, the last ahead of it, left before the
       fabric reset``
     - ``decoder in S_PAYLOAD with cfg_own 1, 5 words popped after the held
       header, 3 of 8 payload words left``

``signoff run signoff/moraine_tnl.toml --only faults`` reported
``PASS faults 4 of 4 items passed`` in 52 s, the clean copy passing the bench
and the probe first. The same faults moved to the second event (the reset
after the whole MATERIAL, and no lit vertices ahead of the VIEWPORT) were
run by hand in copies. The bench reported vertex 435 and vertex 423 out before
the reset, and the probe found the MATERIAL's header popped last and the
decoder in ``S_POST``.

The other checks were seen failing on edited copies of ``reset_fabric.stim``
read with ``+cases=``. A first reset 0.3 ns after the ENABLE is offered gives
``9 words taken before the fabric reset, 10 required``, and the probe finds 8
unread words and no ENABLE. A closed port required at the second reset gives
``port open at the fabric reset (pkt_valid 1, pkt_ready 1)``. An ENABLE header
changed to type 0x0B makes the probe report ``word 0b00000000000501 after the
held payload, not an ENABLE header``. Misplaced markers give ``no packet after
a held-packet marker``, ``no fabric reset before the next one`` and ``no
fabric reset before the end``. With no markers the probe reports ``0 events
probed, 0 marked in the stimulus, 2 expected``.

Not checked
-----------

The vertex check shows that the lanes still had work from before the held
packet. It does not prove that the decoder still held it, which is why the
probe is there. A stimulus without markers passes the bench, since the bench
does not know which runs must have them, and only the probe's count of two
events catches that. The probe depends on the decoder's state encoding and on
the bench names ``held_open``, ``held_number``, ``held_header`` and
``core_cycle``. A renamed signal stops its build, but a reordered state
encoding would be misread. Synthesis,
layout and equivalence were not rerun, because only test files changed.
