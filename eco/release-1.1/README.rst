Release 1.1 layout
==================

These files are generated. ``make release-1.1-pack`` wrote them from the
layout of the Release 1.1 run (commit 8beca17, run record "Release 1.1
run"): the ECO stage's database (6_final.odb), its SDC and the scan chains of
that layout, each compressed with ``xz -9 -T1``, and SHA256SUMS with the
checksums of the uncompressed files. The snoop-zero ECO starts from this
database. ``make release-1.1-pack-views`` wrote the LEF abstract and the
func-mode Liberty views at SS and FF from the same run's ``make handoff``,
with VIEWS.SHA256SUMS, so that the ECO's views can be compared with them.

``make release-1.1`` builds the same layout again with the flow of this
tree, whose RTL, constraints and scripts of that layout are those of
commit 8beca17, and compares the result with these files.
