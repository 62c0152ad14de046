..
   ===========================================================================
   eco/README.rst  Functional ECOs of earlier releases
   ===========================================================================

Earlier ECOs
############

Two functional changes were first laid as ECOs on a frozen layout, and the
RTL of main now holds both, so neither the Makefile nor CI runs their files.
They stay in the tree as the record of how those releases were built. Each
runs in a worktree of the commit given below, where the Makefile includes
its make rules and the rest of the project is as the ECO expects.

=============  ========  ==============  ==================================================
ECO            Revision  Commit          Files
=============  ========  ==============  ==================================================
key_clear      0x02      2d234ac         eco/key_clear/, flow/eco_functional.tcl,
                                         flow/eco_cones.py,
                                         signoff/sts_top_key_clear.toml,
                                         signoff/sts_top_key_clear.frozen.toml
clamp_hold     0x04      89c09f2         eco/clamp_hold/, flow/eco_metal.tcl,
                                         flow/eco_splice.py, flow/eco_finish.tcl,
                                         signoff/sts_top_clamp_hold.toml,
                                         signoff/sts_top_clamp_hold_160.toml,
                                         signoff/sts_top_clamp_hold.shared.toml
=============  ========  ==============  ==================================================

At 2d234ac, ``make signoff`` builds release 1.1 and lays the key clear of
revision 0x02 on its routed database (release 1.2). At 89c09f2 it builds
release 1.4 and lays the clamp hold of revision 0x04 on it as a metal-only
ECO with spare cells (release 1.5). The patches in each folder apply to the
sources of the release below the ECO, not to main's, and the records of
both ECOs are among the run records.
