Four-state start-up of the RTL
==============================

The four-state check (``make four-state``, Icarus, every flop starting at
X) applies both resets until the PLL locks, releases them and watches the
top's control outputs for 4,000 fabric cycles. Its first run on the RTL
found no unknown output, but the design never left reset::

   8 passed, 1 failed
   (vis_tready never rose after the resets were released)

Cause
-----

The core's acknowledge to the reset controller is held for three core
cycles per level, by a flop and a two-bit history that have no reset of
their own, since they are part of the reset generator. Starting from X,
the compare of the history with the acknowledge is X, the acknowledge is
never loaded, and the controller in the fabric domain waits in HOLD for
good. Silicon would settle within a few cycles, and sign-off's gate-level
runs start from random values rather than X, so only a four-state
simulation shows it.

Fix
---

The ``core_rst_n`` pin, synchronized into the core domain, now sets the
acknowledge and its history to 1. The fabric side sees the pin itself and
holds the crossings on it, so setting the acknowledge there cannot hide a
change from the controller.

======================  ========================  ======================
Check                   Before                    After
======================  ========================  ======================
four-state, both resets 8 passed, 1 failed        9 passed, 0 failed
vis_tready after reset  never                     123 fabric cycles
======================  ========================  ======================

The check was also seen to fail on a copy of the drain output with the
reset of ``drain_tvalid`` removed (``drain_tvalid`` X in every checked
cycle). The data outputs are checked only while their qualifiers are high,
and in this idle run they never are, so their part of the check is empty.
