Metal-only ECO flow and the null ECO (E2, TE1, E3, TE2, E4, TE3)
================================================================

A metal-only ECO starts from the final database of a level's build, reconnects pins of cells that are already placed, and routes only the nets that it touches. ``make eco-top ECO=NAME`` (or ``make eco-channel``) reads the change list ``eco/NAME/LEVEL.tcl``, and writes the flow variant ``eco_NAME`` beside the level's ``base`` results: ``6_1_fill.odb`` from the ECO's route, then ``6_final.odb``, DEF, netlist, SPEF and GDS from the flow's own final report and GDS steps (the top's GDS with the channel's, as ``make gds-top`` builds it). The base layout is never rebuilt, and a missing ``6_final.odb`` stops the ECO.

A change list is a Tcl file of calls to three procedures of ``flow/scripts/eco_route.tcl``:

=====================================  ===========================================================
call                                   effect
=====================================  ===========================================================
``eco_connect CELL PIN NET``           moves the pin onto ``NET``, off the net that it was on
``eco_disconnect CELL PIN``            leaves the pin unconnected
``eco_create_net NET``                 adds a net, for a spare's output
=====================================  ===========================================================

Every net that these calls touch loses its wires, gets new guides from an incremental global route (the level's own layers and capacity) and is routed again by the router with the route stage's settings. Nothing is placed, legalized, sized or repaired, and no diode is added, so an antenna violation has to be mended by the change list itself. ``flow/scripts/eco_check.tcl`` then compares the final database with the start and stops the ECO before its GDS on any cell added, removed, resized or moved, on any violation in the router's last count, on an unrouted net and on any net that ``check_antennas`` reports. ``make test-eco-check`` runs it on a copy of the routed channel with one of each fault, which it must reject with each finding.

The null ECO
------------

The null ECO changes nothing in the logic. Release 1.1 has no spare cells, so each level moves one tied input to another tie cell of the same kind. In the channel (E2) the D pin of ``u_fifo_rst_sync/stage1$_DFF_PN0_`` moves from ``net908`` to ``net906``, the tie-high cell of the ADC reset synchronizer, 34 um away. At the top (TE1) the D pin of ``u_csr/csr_rdata_q[120]$_DFF_PN0_``, a read-back bit that is always 0, moves from ``net12`` to ``net32``, the next tie-low cell in its row, 1.92 um away. The old tie cell is then left without a load, as 12 tie cells in the channel and 2 at the top already are. Both ECOs ran on release 1.1's final databases, copied from a build of that release, with 4 threads.

Why a new session's route failed
--------------------------------

The router's first count in a new session on a routed database holds violations that the database does not have. On release 1.1's channel the router's own checker (``drt::check_drc``) finds nothing in ``6_final.odb``, yet the null ECO's route started with

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 165.
   Viol/Layer      Metal1 Metal2 Metal3
   Metal Spacing      130     27      8

and on the top with

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1068.
   Viol/Layer      Metal1 Metal2 Metal3 Metal4 Metal5
   Metal Spacing      933     59     60     10      6

Each of the channel's 165 violations names one of its 20 clock nets with a non-default rule from the tree builder (``CTS_NDR_*``, twice the layer's spacing, 0.36 um on Metal1), 101 of them against the shapes of a cell and 25 against a supply rail. In the first session the router routes a rule net's pin access under the default rule and writes those wires as tapered (``TAPER`` in the DEF). A new session reads every wire of a rule net back without its taper, so it holds the pin-access vias to the rule's spacing. The router then mends them by moving clock wires. Here the count held for three passes and reached 0 in the fifth, with 50 nets changed in the channel (20 rule nets) and 316 at the top (199 rule nets). On release 1.0's top the same kind of route stayed at over 700 violations (Top hold cells recovered, The final flow).

We tested the other candidates first:

- Routing layers. The router takes them from the database (Metal2 to Metal5 in the channel, Metal2 to TopMetal1 at the top), and this OpenROAD refuses the old arguments (``[ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.``). The ECO session sets them again with the level's global-route script.
- Tracks. The 0.48 um grid of ``make_tracks.tcl`` is stored in the database and read back (``Number of track patterns: 14``).
- Fill. ``sg13g2_fill_1`` and ``sg13g2_fill_2`` have rails and no obstruction, and no violation lies on one.
- Macro pins. The SRAMs' signal pins lie on a 0.51 um pitch against the 0.48 um tracks, so none of the 344 connected pins of a channel SRAM or the 188 of a corner-turn SRAM is on a Metal2 track, and they stand up to 0.235 um off it, wherever the macro is placed. The partition pins at the top are all on track. In these sessions the router read every jog to the SRAM pins back, and ``DRT-1010`` did not come up. The first pass's channel database, which raised it, was not kept, so that failure could not be traced further.

The fix
-------

For the ECO's route, each rule's spacing is set to the layer's own where it is larger, and set back afterwards. This is what the sign-off command's routing check holds rule nets to as well. The router also writes every rule net again without its taper, so the session keeps a copy of the wires of each rule net that the change list leaves alone and puts it back after the route, unless the router has moved the net.

=========================================  ==================  ==================  ==================  ==================
figure                                     channel, before     channel, after      top, before         top, after
=========================================  ==================  ==================  ==================  ==================
first count                                165                 0                   1,068               0
passes until 0 violations                  5                   1                   5                   1
detailed route                             178 s               108 s               1,323 s             460 s
nets changed (DEF against the base)        50                  2                   316                 2
=========================================  ==================  ==================  ==================  ==================

``make eco-channel`` took 2.5 minutes in all and ``make eco-top`` 9 to 10 minutes, most of it in the router's pin access and first pass over the whole layout. A second run of each gave the same DEF. The route logs of the null ECO:

.. code-block:: text

   [INFO FLW-1105] u_csr/csr_rdata_q\[120\]$_DFF_PN0_/D on net32, was net12
   [INFO FLW-1109] 2 nets routed again: net12, net32
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-1111] 201 non-default-rule nets kept, 0 of them moved by the router

The ECO's check passed on both levels (0 cells added, removed, resized or moved, 0 router violations, every net routed, 0 antenna nets). A comparison of the GDS with the base, layer by layer, finds the change inside a box of 13 by 19 um in the channel (Metal2, Via1, Via2 and Metal3) and of 2.6 by 5.2 um at the top (Metal2, Metal3, and three via cells of ``net12`` gone).

Sign-off of the ECO
-------------------

``signoff/LEVEL.toml`` reads the layout of the flow variant ``$flow_variant`` and includes ``signoff/LEVEL.eco_$eco.toml``, whose ``none`` file is empty. The ``null`` file holds the ``[frozen]`` table against the base ``6_final.odb``, with ``base_layers``, ``placement``, ``pins``, ``pin_order`` and ``outline``:

.. code-block:: text

   signoff run signoff/sacc_channel.toml -D eco=null -D flow_variant=eco_null --out build/signoff/eco_null_sacc_channel
   signoff run signoff/sacc_top.toml -D eco=null -D flow_variant=eco_null --out build/signoff/eco_null_sacc_top

=====================  ==========  ==========
``[frozen]`` figure    channel     top
=====================  ==========  ==========
cells_added            0           0
cells_removed          0           0
cells_resized          0           0
cells_moved            0           0
nets_rerouted          2           2
=====================  ==========  ==========

The channel's run ended ``SIGNOFF PASS sacc_channel: 31 passed; not applicable: rebuilt, levels, faults`` (13 minutes at 4 threads), with ``frozen`` among the checks that passed. Without the session's copy of the rule nets, ``nets_rerouted`` read 22 on the same geometry, since the 20 clock nets came back without their taper. The run without ``-D`` reads the base layout as before: in the same tree it ended ``SIGNOFF PASS sacc_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults``, as release 1.1's did.

The top's run ended ``SIGNOFF PASS sacc_top: 32 passed; not applicable: rebuilt, faults`` (32 minutes at 4 threads), with ``frozen``, ``routing``, ``antenna``, ``drc`` (590 rules), ``lvs`` and ``levels`` (against the channel's run in the same tree) among them. Its figures are release 1.1's: setup +0.533 ns, hold +0.029 ns in func and shift, 131.5 mW (``PASS record 18 of 18``).

Release 1.2's null ECO (E3, TE2)
--------------------------------

Release 1.2 has spare cells, so its null ECO (``eco/null``, commit b53d0b5) moves a spare's input between two tie-offs of its cluster: ``spare_c00_buf_0/A`` from the tie-low net ``spare_c00_low_2`` to the tie-high net ``spare_c00_high_0``, on the channel of run R13 (E3) and on the top of run TR13 (TE2). The spares are dont_touch, and odb refuses to change a pin of such a cell (``[ERROR ODB-0370] Attempt to disconnect term A of dont_touch instance spare_c00_buf_0``), so the ECO's edits now lift the mark on the cells and nets that they touch and set it again once the edits are in. The routes:

.. code-block:: text

   [INFO FLW-1135] spare_c00_buf_0/A on spare_c00_high_0, was spare_c00_low_2
   [INFO FLW-1139] 2 nets routed again: spare_c00_low_2, spare_c00_high_0
   [INFO DRT-0199]   Number of violations = 3.        (channel; 1 at the top)
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-1141] 20 non-default-rule nets kept, 0 of them moved by the router   (185 at the top)

Unlike E2 and TE1, the router's first pass left a few violations here, which its second pass cleared. The ECO check passed on both levels, ``make eco-channel`` took 4 minutes and ``make eco-top`` 25 minutes (15 of them in the router, with a loaded machine), at 4 threads. The message numbers of the ECO scripts moved by 30 after E2 and TE1 (FLW-1105 is now FLW-1135), so that they no longer share numbers with the spare-cell script.

=====================  ==========  ==========
``[frozen]`` figure    E3          TE2
=====================  ==========  ==========
cells_added            0           0
cells_removed          0           0
cells_resized          0           0
cells_moved            0           0
nets_rerouted          2           2
=====================  ==========  ==========

E3's sign-off ended ``SIGNOFF PASS sacc_channel: 31 passed; not applicable: rebuilt, levels, faults``, with ``frozen`` among the checks that passed and R13's figures (setup +0.177 ns, hold +0.065 ns). TE2's ended ``SIGNOFF FAIL sacc_top (not signed off): 31 passed; failed: goals; not applicable: rebuilt, faults``. Its ``frozen``, ``routing``, ``antenna``, ``drc``, ``lvs`` and record checks passed, and the one failure is the base layout's own: TR13's power of 131.57 mW is over the project's goal of 131.5 mW (Spare cells at both levels). The ECO's figures are TR13's (setup +0.642 ns, hold +0.0003 ns).

Release 1.3's null ECO (E4, TE3)
--------------------------------

The same change list ran on release 1.3's databases, the channel of run R17 (E4) and the top of run TR20 (TE3), in the release build's folder from a checkout of commit 3036187, with 4 threads and ``make eco-channel ECO=null`` and ``make eco-top ECO=null``. The top now holds the partition-edge diodes, which the ECO neither moves nor adds to. The routes:

.. code-block:: text

   [INFO FLW-1135] spare_c00_buf_0/A on spare_c00_high_0, was spare_c00_low_2
   [INFO FLW-1139] 2 nets routed again: spare_c00_low_2, spare_c00_high_0
   [INFO DRT-0199]   Number of violations = 3.        (channel; 1 at the top)
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-1141] 20 non-default-rule nets kept, 0 of them moved by the router   (187 at the top)

The ECO check passed on both levels with no cell added, removed, resized or moved, no router violation, every net routed and no antenna net. ``make eco-channel`` took about 10 minutes and ``make eco-top`` about 27, beside the full DRC runs of release 1.3 (The kit's full DRC deck on both levels). Each ECO was signed off with its own ``--out``:

.. code-block:: text

   signoff run signoff/sacc_channel.toml -D eco=null -D flow_variant=eco_null -j 4 --out ...
   SIGNOFF PASS sacc_channel: 31 passed; not applicable: rebuilt, levels, faults
   signoff run signoff/sacc_top.toml -D eco=null -D flow_variant=eco_null -j 6 --out ...
   SIGNOFF PASS sacc_top: 32 passed; not applicable: rebuilt, faults

=====================  ==========  ==========
``[frozen]`` figure    E4          TE3
=====================  ==========  ==========
cells_added            0           0
cells_removed          0           0
cells_resized          0           0
cells_moved            0           0
nets_rerouted          2           2
=====================  ==========  ==========

Every ``[frozen]`` item (base layers, placement, pins, pin order, outline) read ``0 changes``. The figures are those of R17 and TR20: setup +0.189 ns and hold +0.016 ns for the channel, +0.561 ns and +0.018 ns for the top, and the record check passed at both levels.

What was not run
----------------

- The router reads a rule net's wires at the layer's width, so the top's trunk and H nets, 0.4 um wide on Metal4 and Metal5 (``clock_trunk``), look half as wide to it. An ECO net routed next to them is proven clean only by the sign-off command's DRC on the GDS, not by the router's count. TE1's change lies on Metal2 and Metal3 away from the trunk.
- An ECO net that has a rule of its own is routed at the layer's spacing.
- The fallback of a scratch session from the DEF was not needed and was not built.
- The top's sign-off run without ``-D`` was not repeated in this tree. Its configuration differs only by the empty ``sacc_top.eco_none.toml`` and the variable in the paths, and its ``[frozen]`` check reads ``N/A the configuration freezes nothing`` as before.
- The bad case of ``make test-eco-check`` is made from the build's routed channel at run time, so it needs ``make gds-channel`` first and is not part of ``make ci``.
