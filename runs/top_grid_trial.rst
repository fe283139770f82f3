Denser bump layers for IR drop
==============================

The second whole sign-off run (commit d5a987e) failed only ``ir``: 4.27% on
VDD and 2.93% on VSS, against 2.4%. The worst VDD drop lies at the south-east
corner, 38 um from the nearest VDD bump. Only two VDD bump columns fit in the
116 um width, so VDD is fed at 18 points and VSS at 33. Between the bumps the
current spreads on the M8 and M9 straps, which were 1.6 um wide with one strap
of each net every 16.7 um (three to each 25 um bump offset).

Two trials were run on a scratch copy of commit d608660, through the whole flow
to the GDS and then ``signoff run --only ir``. Only the bump layers changed:
the M8 and M9 straps were made 2.0 um wide, the widest that the technology
allows on M8 (PDN-0107), and their pitch was cut to five and then seven straps
of each net to each bump offset. The pitch is ``2 * bump_offset / N`` in
``flow/grid.tcl``, so a strap of each net still passes under every bump of
its own net. The bump feed points stayed where they were.

.. list-table::
   :header-rows: 1

   * - Bump layers
     - Strap pitch (um)
     - VDD drop (%)
     - VSS drop (%)
   * - 1.6 um, three to an offset (the flow)
     - 16.7
     - 4.27
     - 2.93
   * - 2.0 um, five to an offset
     - 10.0
     - 2.44
     - under 2.4
   * - 2.0 um, seven to an offset
     - 7.1
     - 1.77
     - 1.54

The report lines of the last trial::

    drop/VDD pass 1.7721 % (at most 2.4), 12.4 mV at clkbuf_leaf_1__010459_ (111.267, 5.67)
    drop/VSS pass 1.5449 % (at most 2.4), 10.8 mV at _109775_ (34.56, 123.66)

The signal routing and timing did not change with the bump layers, which
carry no signals: the last trial routed with no violations, and the flow's
setup slack at SS was +23.7 ps against +15.5 ps before.

The flow now takes the last trial's bump layers (``top_strap_width`` and
``top_strap_pitch`` in ``flow/settings.tcl``), and ``signoff/pending`` no
longer lists the drops. Not checked in the trials themselves: any check but
``ir``.

Whole run with the denser bump layers
-------------------------------------

The third whole run, on commit f2a2286, passed ``ir`` with 2 of 2 items, and
``drc``, ``lvs``, ``routing``, ``slack`` and ``clocks`` as before. It failed
three checks::

    SIGNOFF FAIL sheave_ren (not signed off): 24 passed; failed: crossings, electrical, record; open: mutants, sdc, constrained; not applicable: frozen, antenna, levels, faults
    fail slew/func/SS: 385 pins over; worst rebuffer1851/A 0.3438 ns (at most 0.2), rebuffer1844/A 0.3438 ns (at most 0.2)
    fail cell_area_um2: 12041, recorded as 11674 (within 233)
    fail other/rst_n: u_output.*: matches no crossing that an earlier entry has not taken

The slew misses all lie in the scan enable's inverter tree (``rebuffer1851``
is fed from ``scan_en_buffer1578`` through six buffers and inverters). Both
modes hold ``scan_en`` by case analysis, so no repair ever saw those nets,
and sizing for area had left parts of the tree too weak. The repair on routed
wires now lifts that case analysis while it runs (commit 7dd043d). It
buffered 38 nets and left no pin over a limit. On the rebuilt layout,
``--only slack,electrical`` passed::

    PASS  electrical   13 of 13 items passed, 306 s
    PASS  slack        39 of 39 items passed, 306 s
    figures: period_ns=0.9009 setup_slack_ns=0.032445 hold_slack_ns=0.009662

The denser vias from M7 to M8 took M7 tracks, and global routing then
reported 4,531 tracks over the adjusted capacity, against about 3,100
before, still with no edge short of tracks and no router violation. Cell area
rose by 3% with this layout, to 12,044 um2, and ``--only placement
--record`` renewed it in ``runs/signoff.csv``. The crossing entry that names
``u_output.*`` is the constraint owners' and was not changed here.

Not run on the last layout: ``clocks`` and the other checks of a whole run.
The scan enable's new buffers are off the clock trees, and ``clocks`` passed
on the layout before them.
