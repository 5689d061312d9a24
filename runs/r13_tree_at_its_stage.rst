r13: tree, scan enable and trunk built at the tree stage
========================================================

The stages from the tree on, as of commit 5bbc7c8 with the ECO of b9989ae, run by hand in a scratch folder from the placed database of r11 (the stages before the tree were unchanged in content), at four threads. The run judged the changes of that commit before the clean-checkout run, and led to the leaf span of 25 um (75fd32f) and to the new ECO session (721bc72).

Tree stage
----------

Against r11's tree stage on the same placed database:

============================================  ===============  ===============
figure                                        r11              r13
============================================  ===============  ===============
leaves (at most 36 or 24 flip-flops)          396              473
clock gate clones                             none             8
middle drivers, trunk repeaters and hub       9, 18            9, 36
``scan_en`` worst slew, placement estimate    209.8 ps         111.4 ps
``scan_en`` buffers                           329              382
hold buffers inserted                         5,289            3,334
design area                                   18,668 um2       18,599 um2
worst setup and hold after repair             +10.9, -1.2 ps   +9.4, +2.9 ps
============================================  ===============  ===============

The restitch took the hops between leaves from 5,495 to 656 and the sum of their hold need at FF from 60,523 ps to 3,375 ps, and shortened the scan wires from 93,130 to 88,267 um of half-perimeter.

Global route
------------

A probe of global route alone on the tree database, without pin access, showed the cause of the rule's loss in r11: the trunk's pins sat under M6 strap pairs and in M7 strap columns, and the global router read the rule's double spacing on M7 as about 200 tracks of demand in gcells of 19 to 22 tracks (overflow 11,331 over 60 gcells). With the pins in the gaps the overflow fell, and with M5 open to the trunk's vertical runs it matched the overflow without any rule (431 against 423).

.. code-block:: text

   r11 tree database, clock layers M6-M7   GRT-0273 on 5 trunk nets, 5 x 50 extra iterations
   r13 tree database, clock layers M6-M7   16 extra iterations, 0 overflow, rule kept
   r13 tree database, clock layers M5-M7    3 extra iterations, 0 overflow, rule kept

In the routing stage itself, global route took three extra iterations and dropped no rule. The stage took 3,261 s, against 5,021 s in r08.

Routed database
---------------

.. code-block:: text

   routed: worst setup slack -21.8 ps, worst hold slack -5.7 ps, 120 slew and 0 capacitance violations
   routed: 3 clock tree nets over 50 ps at SS, 120 slew violations with scan_en free
   routed: clock_leaf558 (BUFx24_ASAP7_75t_SL) 63.6 ps
   routed: clock_leaf652 (BUFx16f_ASAP7_75t_SL) 51.8 ps
   routed: clock_leaf707 (BUFx24_ASAP7_75t_SL) 53.1 ps

Three clock nets read over the 50 ps target, against 13 in r08, and all three are leaves of 19 flip-flops over 27 um that the tree stage could not size below 28 ps. The leaf span is now 25 um. The ``scan_en`` tree added nothing to the slew violations, which are signal nets that ``repair_design`` took in 14 nets. Setup at the ECO's extraction is no better than r08's (-19.0 ps), so the 20 ps margin at global route did not remove the routed setup loss.

ECO
---

The ECO split the three leaves and repaired 14 slew nets, one setup endpoint and eight hold endpoints. Its detailed route then stopped with DRT-1231 on the SE pin of ``u_biq.g_entry[0].stored_line[18]``, on the ``scan_en`` leaf net ``scan_en_leaf_net1109``, which the round had not touched and whose neighbours had not moved. Routing again in the same session with that net's wires removed left 541 violations (263 shorts, 142 end-of-line keep-outs), which 64 iterations did not remove. The ECO now records such nets and starts again in a new session.

Checks on the final database
----------------------------

The database with the 541 violations was checked all the same, for the figures that routing violations do not decide.

.. code-block:: text

   clock_report.tcl  SS insertion 323.9 ps, skew 60.3 ps, clock slew 45.9 ps   pass
                     TT insertion 256.1 ps, skew 50.2 ps, clock slew 43.3 ps   pass
                     FF insertion 221.1 ps, skew 48.9 ps, clock slew 43.2 ps   pass
   scan_shift.py     8 chains                                                   pass
   check_slvt.tcl    10,319 of 45,623 cells SLVT (22.6%)                        pass
   hold_classes.tcl  3,390 hold buffers: 127 scan between leaves, 2,673 functional, 590 ports
   signoff run       electrical, slack, clocks, equiv, crossings, lvs, ir and power pass

The whole ``signoff run`` ended in SIGNOFF FAIL on ``record`` alone, whose figures were compared with r11's ``runs/signoff.csv``. Its ``drc`` passed although the router's 541 violations stood. That check judges the command's sample of the die's windows, and whether the markers lay outside the sample was not examined. ``routing`` passed as well. The router's own count is therefore read in every run's record.
