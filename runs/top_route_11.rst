mfsr_top repaired on a correctly annotated route
================================================

The routed database of ``top_route_10`` was extracted, repaired and finished again, with the
nets named after an instance or a port renamed in every session that extracts or reads the
route. The repair's session read no STA-1652 warning and saw the hold miss that the final
stage and sign-off read:

.. code-block:: text

   renamed 86 nets named after an instance
   vt repair: before         setup +8.5   hold -17.3
   vt repair: slew swap place5794 BUFx10_ASAP7_75t_L -> BUFx10_ASAP7_75t_SL
   vt repair: hold round 1, 1 endpoints below 0
   vt repair: hold swap u_frame_seq.bands_done[1]$_SDFFE_PP0P_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R
   vt repair: hold round 2, 1 endpoints below 0
   vt repair: 2 threshold swaps

Hold stays 7.7 ps short at the fast corner on that scan link: its two hold buffers are RVT
already, and no cell on it can be slowed further by a threshold swap. A hold buffer would need
new wires. Sign-off was not run on this database.
