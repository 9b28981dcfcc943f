=====================
Release 1.0 sign-off
=====================

Release 1.0 is commit d1d52e7. ``make signoff`` ran on a clean clone of
that commit, in an empty build folder, on six threads (``SIGNOFF_CORES``,
the default). It synthesized both levels, laid them out to GDS, ran the
sign-off command on the partition and then on the top, and ran the
project's own checks: the top's floorplan check, flat timing of both levels,
the scan shift simulation of both levels and the four-state run. Every step
passed::

    signoff: synth-quadrant passed
    ...
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS tlu_quadrant: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    signoff: scan-quadrant passed
    ...
    top floorplan: PASS
    flat: PASS
    signoff: scan-top passed
    signoff: fourstate passed
    signoff: bumps-top passed
    ...
    PASS  drc          3 of 3 items passed
            note: the deck ran on 173 of the die's 861 windows; --seed draws others
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS pecan_tlu: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    signoff: PASS

The run took 39.5 minutes. It rebuilt the layouts of the sign-off
runs quad_r6 and top_release4 byte for byte (the final DEF and netlist of
both levels are equal to those of the working build), so the figures of
those runs and of *Flat timing of both levels* are the release's figures.
The record check of each level compared the run's main figures with
``runs/signoff.csv`` and passed (15 of 15 and 16 of 16).

The lock check is not applicable in a clone that stands outside the project's
working folder, because the locked limits are compared there; in the working
checkout it passes (``LOCK PASS``, 2 of 2 locked files equal). ``make ci``
passed on a clean clone of the same commit in 7.5 minutes (8 passed, 0
failed).

What the run does not cover is listed in the README (Status): global route
leaves 5 tracks of overflow before detailed routing, the partition's own IR
drop is 0.497% of its 0.5%, sign-off's DRC samples 173 of the die's 861
windows, and two mutants of the top survive on the argument of the
specification.
