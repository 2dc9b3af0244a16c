==========================
Clock-gating share check
==========================

``scripts/check_gating.py`` counts the flops whose clock comes from a
``sg13g2_slgcp_1`` output, through clock buffers, and checks that each unit
has its root gate and that no gate is the plain ``sg13g2_lgcp_1``. It reads
the synthesized netlist in CI and works on the routed one too.

On the synthesized netlist of the CI run at commit 1808140 (58,310 cells)::

  PASS  gated flops: 7995 of 8145, 98.2% (at least 92.0%)
  0 failed

The 150 free flops are the synchronizers, the clock control, the FIFO
pointers, handshake and tracker, and the SRAM read flags. The earlier 91.8%
(runs of units-3 and units-4) came before the FIFO entries got their own
gates.

The check was seen failing on a copy of that netlist with ``u_cg_newton``
changed to the plain gating cell::

  FAIL  u_cg_newton.u_cell uses sg13g2_lgcp_1, which has no test enable
  FAIL  root gate u_cg_newton missing
  2 failed

A first version of the script matched no instance name with a ``$`` in it,
so it missed every inferred gate and reported 15.8%. The pattern now takes
such names.
