Mutant draws
============

The first mutant run was made on commit b64c970, before the review fixes, with
``signoff run signoff/edgerton_rx.toml --only mutants -j 4``. It took 12 minutes.
The bench caught 23 of the 30 mutants drawn over all modules (26 needed) and 15 of the
20 in control logic (14 needed), so the control set passed and the general set did not.
A second run on commit 93b7fed, after the review fixes, drew a slightly different set
and again caught 23 of 30 and 17 of 20.

.. code-block:: text

   fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent, 1 set aside)
   note: survivor 3 (all): rtl/channel_unit.sv:242: ... 'value > 17'sd32767' ...
   note: survivor 13 (all): rtl/pfb_twiddle.sv:126: bit 8 of ... '36'sd8192 + product' inverted
   note: survivor 15 (all): rtl/lib/sync_2ff.sv:12: ... u_wr_to_rd.q is never reset
   note: survivor 24 (all): rtl/cordic_rotate.sv:39: ... load stuck at 0 ...
   note: survivor 26 (all): rtl/cordic_vector.sv:56: ... x_shifted[0] stuck at 1 ...

The survivors fall into three groups. Precision bits of the FFT rounding and the two
CORDICs move a channel sample by an LSB or so and never change a decoded bit, so no
reply-level check sees them. The unreset synchronizer stage, the ADC FIFO's full flag
(which never fills, because the filter always reads) and bit 13 of a 16-bit counter
are not reachable by a short pin-level test. The rest are decoder choices that a
pin-level test can reach: a reply's first step arriving while an unfinished reply
still holds the channel (a channel disabled in mid-reply), and saturation of the
channel unit's carrier-free value. These get directed checks in the bench.

The config run then gained a sequence that cuts the first reply on ten channels by
moving them between bins and holds the host link low, so that each channel needs both
of its survivor slots. With it the bench caught the slot-pointer mutant and the
last-step round-robin mutant (a 35-bit record with a bad CRC and a clear time of
20,561 cycles), and the third draw passed both bars. Saturation of the carrier-free
value stays uncaught, because inside the interface's signal model (a constant carrier
and a tag within the ADC range) that value cannot pass 16 bits, so no outcome at the
pins can be stated for it. A new survivor in the timing unit's PROJ0 enable
(``timing_unit.sv:220``) has not been analysed yet.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - All (of 30)
     - Control (of 20)
     - Time
   * - first draw
     - b64c970
     - 23
     - 15
     - 12 min, 4 cores
   * - after the review fixes
     - 93b7fed
     - 23
     - 17
     - 22 min, 2 cores
   * - with the cut-reply sequence
     - 50b9ef3 and the new bench
     - 26
     - 17
     - 7 min, 6 cores
