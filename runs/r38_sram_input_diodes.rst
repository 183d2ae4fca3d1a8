R38: diodes beside the SRAM inputs, at the partition
====================================================

``make check-antenna-strict`` on release 1.1's GDS (R37) found two SRAM
inputs over the antenna ratio when no driver joined only by a higher metal
is credited: ``A_BIST_ADDR[4]`` of the partition's ``u_track_merge.g_sram[0]``
at 232.9 (net6019: 171 um of Metal4 from the pin before a Metal5 jog) and an
address input of the top's threshold SRAM at 239.9. The SRAMs' views carry
each input's 0.2 um2 gate and about 11 um2 of inner Metal2, and the router
judges each layer's ratio alone, while the kit's rules add the layers up to
the one being etched.

Change
------

``flow/scripts/port_diodes.tcl``, which both levels run before global
routing, now also puts a diode just outside an SRAM's edge, level with each
signal input whose nearest driver lies more than 50 um away. On R37's
routed partition 463 of the 1,128 SRAM inputs had a driver farther than
50 um, 261 farther than 100 um; the top's two SRAMs had 204 of 432 farther
than 50 um.

Run
---

R38 ran the partition's flow from ``5_1_grt`` (the first stage whose
inputs changed) to its GDS and views in a scratch checkout and build folder,
with ``THREADS`` = 4, beside R37's two top sign-off runs, then
``make check-antenna-strict``'s deck and sign-off on that GDS. The build
folder was copied from R37's, so the GDS was first streamed with R37's
``klayout.lyt``, whose LEF paths count from the other folder's depth: that
GDS lost its vias (only warnings), and sign-off's LVS failed on it. The
``.lyt`` was made again and the GDS streamed again; the figures below are
from that GDS.

========================  ==========  ===========================================
stage                     wall time   result
========================  ==========  ===========================================
``5_1_grt``               210 s       537 SRAM input diodes, 613 boundary diodes
``5_2_drt``               5,655 s     0 violations; the router's repair left no
                                      antenna net over the ratio (R36's
                                      partition: 3,145 s, alone on the machine)
``5_3_eco``               97 s
``5_4_drt``               2,291 s
``6_final``               31 s        the flow's extraction: setup +0.025 ns,
                                      hold +0.065 ns at fast (R36: +0.030,
                                      +0.085 by sign-off)
========================  ==========  ===========================================

The strict antenna deck on the new GDS: no net over 200 and no other
antenna marker (``antenna strict: PASS``), where R37's partition had 232.9
and 200.4.

Sign-off of that GDS in the scratch checkout: ``SIGNOFF PASS tae_collector:
29 passed; not applicable: lock, frozen, rebuilt, levels, faults`` (the
scratch checkout has no lock beside it), with the record check passing
against R37's figures (16 of 16). Setup +0.025 ns, hold +0.086 ns, 28.4 mW,
IR drop 0.075%, cell area 243,594 um2 (R37: 239,410), wire length 1.020 m
(1.004 m), 0 router violations, 0 DRC markers, mutants 27 of 30 and 18 of
20 in control. ``--release`` was not run.

Not done
--------

The top was not run with the change. Its ``5_1_grt`` runs the same script
and reads the partition's new views, so ``make signoff`` at this commit
rebuilds both levels; the top's flow took about 4 h in R36 and its sign-off
about 1 h 15 min.
