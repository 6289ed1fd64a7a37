Timing unit at the worst stated noise
=====================================

At the worst noise the specification allows (the tag at twice the noise RMS in its
channel, 0.34 in the timing unit's projected units) the first timing unit lost about
one reply in seven at 250 kHz, and the chip bench's FM0 run failed once on a reply
whose last bits decoded wrongly. Three changes were measured with the unit's own rate
script (``tests/units/timing/rates.py``), 240 replies a case over offsets of -5%, 0
and +5%, both polarities and 16 and 128-bit replies, in the model, which the RTL
matches bit for bit.

.. list-table:: Replies decoded of 240 at 0.34
   :header-rows: 1

   * - Case
     - First unit
     - Soft FM0 preamble search (built)
     - Batch acquisition from a stored history (model trial)
   * - FM0 250 kHz
     - 207
     - 220
     - 228 (218 to 226 on other seeds)
   * - Miller-2 250 kHz
     - 208
     - 217
     - 223 (220 to 224 on other seeds)
   * - Miller-4 250 kHz
     - 235
     - 236
     - 237
   * - FM0 40 kHz, Miller-8 40 kHz
     - 240
     - 240
     - 240

The soft search was built (commit edb7d9b). Each half-bit carries a weak flag beside
its sign, and the FM0 preamble is accepted on a score of 43 of 48. No false reply was
seen in 60 s of noise.

Two uses of a stored history of projected samples were tried in the model and not
built. A read-back confirmation of near matches gained about 2% and let false
replies through. A batch estimate of the link frequency from the stored pilot gained
7 to 8 replies on the script's seeds and less on fresh ones, and it would need up to
133 read-backs of 28 words for one FM0 reply, against about 100 reads a frame for all
channels. The estimate is worse than the loop's own until the pilot is nearly over:

.. code-block:: text

   Batch estimate RMS error vs loop's (120 replies, 0.34), Miller-2:
   pilot 3: 6.1% vs 4.2%, pilot 6: 4.1% vs 3.3%, pilot 10: 1.8% vs 1.5%, pilot 16: 0.5% vs 0.7%

Even a perfect frequency and phase seeded early in the pilot gives only 228 (FM0) and
235 (Miller-2), so closing the gap needs a different timing detector, not a better
start. The shortfall stays open, and so does the projected-sample history that the
requirements list for PROJ, which the unit does not keep. The 60 s noise check of the
batch trial ran out of time and was not completed.
