2026-12-30 eco-chain
====================

The stages after the detailed route, as ``make signoff`` runs them on
each level, and the order of the levels' sign-off runs. The flow is that
of commit b032cd4 (ECO, ECO Vt and the sign-off target); the runs
started from an empty build (/var/cache, linked by hand) with
``make -j3 port top-cts``. This machine ran the stages 1.5 to 2.7 times
slower than the machine of run 2026-12-29-top-rebuild (the host took
about a quarter of the guest's CPU time, read from /proc/stat), so the
partition's sign-off run had not ended when the run was written up, and
the top was not taken past its tree stage.

What was run, and what was not
------------------------------

Run:

- the partition to its final stage, GDS and views, by the flow of
  b032cd4 (see *Partition*); ``make signoff-ccm_port`` was started on it
  and had not ended at the time of writing;
- the top through its tree stage;
- on a scratch copy of the routed partition, the ECO stage with the top's
  setting (``eco_repair 0``), then ECO Vt and the final stage;
- on the same copy, ECO Vt with its undo forced, once as written and once
  with one swapped cell left out of the undo, and the ECO stage without
  its extraction session;
- on a stand-in for the routed top (the tree-stage database copied as
  5_route.odb, with parasitics estimated from placement), the top's ECO
  and ECO Vt stages;
- ``make signoff`` in a scratch clone with stub commands for the level
  builds, the own checks and ``signoff run``, in five cases.

Not run: the top's global and detailed route, its ECO, ECO Vt and final
stages on a routed top, its GDS, views and own checks; ``signoff run`` on
the top; ``make signoff`` end to end. No sign-off run on the partition
ended in this run, so its sign-off figure stays that of run
2026-12-29-top-rebuild.

Partition
---------

Stage times at 4 threads (a second make started in the same build folder ran the
placement and tree stages beside the first; it was stopped, and the tree
stage ran again alone, so the figures below are of single runs)::

    ccm_port 3_place    1,000.1 s       ccm_port 5_1_grt     1,081.0 s
    ccm_port 4_cts        736.9 s       ccm_port 5_2_route   5,535.0 s  12.3 GB

Global route without overflow (682,058 um), detailed route to 0
violations. The ECO stage read::

    ECO: worst setup -12.5 ps, worst hold 6.2 ps, 5 clock pins over 60 ps, 0 slew violations

split one clock leaf (u_ingress/u_dathdr_queue row 38, 9 of 18 sinks),
made 633 cells new or resized and 1,209 nets to route again; its detailed
route stopped on DRT-1231 (u_ingress/u_dathdr_queue row 42) and routed
every net again from its guides. Run 2026-12-28-rtl-mends entered the
stage at -12.5 ps with one leaf split, run 2026-12-29-top-rebuild at
-11.4 ps with none. The stage took 6,468.5 s and 14.1 GB::

    ECO: repaired worst setup -11.6 ps, worst hold 14.0 ps, 0 clock pins over 60 ps, 0 slew violations
    ECO: repaired block kept
    ECO Vt: worst setup -11.6 ps, from inputs 10.6 ps, worst hold 14.0 ps
    ECO Vt: round 0, 50 cells to SL, worst setup 12.3 ps, from inputs 21.1 ps
    ECO Vt: after the swaps worst setup 12.3 ps, worst hold 14.0 ps

The final stage's corner timing, one corner a session: core_clk, rx_fclk,
tx_clk and ring_clk met at SS and FF, worst core_clk setup +12.3 ps at SS
(u_tx_link/pick_entry[0] to send_crc[13]); transmit window 40.4 ps setup
and 50.3 ps hold slack at SS, 38.4 ps and 84.3 ps at FF. These are the
flow's readings, not sign-off's.

Top
---

Stage times at 8 threads::

    ccm_top synth       520.3 s         ccm_top 3_place    3,243.7 s
    ccm_top 2_2_pdn     619.4 s         ccm_top 4_cts      3,021.6 s
                                        ccm_top 4_cts_hold   308.8 s

Placed, core_clk setup at SS -71.4 ps (395 endpoints, -11.09 ns); after
the tree -121.6 ps at SS (443 endpoints, -7.19 ns), met at FF, hold met at
both. Run 2026-12-29-top-rebuild read -67.3 ps and -82.5 ps on the same
commit's RTL and top scripts, so the top, like the partition, does not
repeat from one machine to another.

ECO stage without repair, partition copy
----------------------------------------

With ``set eco_repair 0`` in a scratch flow/ccm_port/settings_eco.tcl,
the extraction session took 81 s and the ECO stage 31 s; it passed the
routed database on with the routed SPEF as 5_3_eco.spef (``cmp``: the
same file). ECO Vt then read it::

    ECO Vt: worst setup -12.5 ps, from inputs 11.5 ps, worst hold 6.2 ps
    ECO Vt: round 0, 104 cells to SL, worst setup 10.5 ps, from inputs 20.1 ps
    ECO Vt: after the swaps worst setup 10.5 ps, worst hold 4.8 ps

and the final stage (444 s) read core_clk met at both corners in the
flow's two-corner session (worst +10.5 ps, into u_ingress/held_req[5]).

Checks of the changed scripts, each seen to act on its bad input:

- ECO Vt with its undo forced: 104 swaps undone, worst setup -12.5 ps and
  hold 6.2 ps again, the stage ends without error.
- ECO Vt with one swapped cell left out of the undo: the worst setup and
  hold came back as before (-12.5 ps, 6.2 ps), so the comparison of
  slacks alone would have passed it; the comparison of masters stopped the
  stage with ``ECO Vt: hold11304 is BUFx2_ASAP7_75t_SL after the undo,
  BUFx2_ASAP7_75t_R before the swaps``.
- The ECO stage without its extraction session: it stops with
  ``ECO: build/ccm_port/5_route.spef missing, the extraction session has
  not run`` and writes no 5_3_eco.odb. On the top's stand-in before its
  parasitics were estimated, where extraction finds no wire ("Nothing is
  extracted out of 128007 nets"), it stopped the same way.

Top's ECO and ECO Vt on the stand-in
------------------------------------

The stand-in has no routed wires, so its figures say only that the stages
run at the top's size, not what they do to a routed top. The ECO stage
(24 s) passed the database and its SPEF on. ECO Vt::

    ECO Vt: worst setup -120.1 ps, from inputs -120.1 ps, worst hold 3.4 ps
    ECO Vt: round 0, 175 cells to SL, worst setup -94.4 ps, from inputs -57.3 ps
    ECO Vt: round 1, 290 cells to SL, worst setup -94.4 ps, from inputs -57.3 ps
    ...
    ECO Vt: round 8, 0 cells to SL, worst setup -94.4 ps, from inputs -57.3 ps
    ECO Vt: after the swaps worst setup -94.4 ps, worst hold 0.1 ps

in 568 s and 3.5 GB, 649 cells to SL in all. Hold came down from 3.4 to
0.1 ps and stayed above zero, so the swaps were kept. The final stage was
not run on the stand-in: its extraction finds no wires there.

make signoff
------------

In a scratch clone whose level builds, own checks and ``signoff run`` were
stubs, ``make -j4 signoff``:

.. list-table::
   :header-rows: 1

   * - Case
     - Runs
     - Verdicts printed
     - make
   * - partition fails sign-off
     - both sign-off runs, own checks
     - ccm_port failed (exit 2), ccm_top passed
     - exit 2
   * - both pass
     - both, own checks
     - both passed
     - exit 0
   * - top build fails
     - partition sign-off, own checks
     - ccm_port passed, ccm_top not signed off
     - exit 2
   * - partition build fails
     - own checks
     - neither signed off
     - exit 2
   * - an own check fails
     - both, own checks
     - both passed, own checks failed
     - exit 2

Picture: runs/ccm_port_route_eco_chain.png, the partition after its
detailed route in this run.

CI (``.ci/run`` in a fresh clone, HOME an empty folder) passed on
b032cd4 in 1,412 s on this machine: 8 passed, 0 failed.
