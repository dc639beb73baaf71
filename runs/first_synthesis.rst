First synthesis and the choice of LANES
=======================================

Run: ``make synth`` (Yosys with ``read_slang``, slow Liberty, ABC buffers removed from the
count by ``scripts/count_cells.py``), at ``LANES`` = 2.

The architecture expected 13,200 + 11,000 x ``LANES`` cells. The first synthesis came out well
above that, mostly because the tracker is near three times its estimate. The count file, per
unit (``cells`` and ``area_um2`` leave out the ABC buffers, which ``abc_buf`` counts):

.. code-block:: text

   unit             instance                                    cells   flops     area_um2  abc_buf macros
   lane             g_lane[0].u_lane                            12724    1105     159828.9     1992      0
   lane             g_lane[1].u_lane                            12710    1105     159454.7     1972      0
   config_ahb       u_config_ahb                                 2082     618      45887.6      157      0
   config_core      u_config_core                                 808     388      26096.4       42      0
   history_banks    u_history_banks                              2683     772      54290.5      150     13
   ingest           u_ingest                                      599     173      12581.0       20      0
   mbist            u_mbist                                       618     185      13058.1      140      0
   report           u_report                                     1659     377      29287.4      125      0
   sequencer        u_sequencer                                   339      67       5515.6       12      0
   tap              u_tap                                         344      69       5734.8       15      0
   tracker          u_tracker                                   14704    1574     193396.4     6588      1
   total                                                        49282    6435     705320.1    11221     14

That is 49,282 cells without ABC buffers, against the 35,200 the architecture expected for two
lanes. Every allowed value of ``LANES`` is above the 32,000-cell estimate, so two lanes (the
smallest) comes nearest, and ``LANES`` stays at 2. The count is within the specification's
ceiling of 64,000 cells.
Two lanes still meet the symbol budget: the workload run prints ``FIGURE symbol_cycles 93077``
against 108,000.

The tracker's share splits into the 24x24 multiplier (about 2,400 cells), the CORDIC (1,560),
the divider (1,070), the envelopes (980), the result store (1,015) and the kept prefix adders
(1,650). Its 6,588 ABC buffers, left out of the count, sit on high-fanout select nets, which placement
buffers anyway. These unit figures come from separate syntheses of the tracker and are
approximate.

The outline follows from this run: (705,408 + 1,086,848) um2 / 0.53 = 3,381,614 um2, a core of
2,252.16 x 1,500.66 um (397 rows) at 53.0% and a ratio of 1.501.

Not checked in this run: timing with wires (see the placement record) and the cell count after
scan replacement, which swaps every flop for a larger scan flop.
