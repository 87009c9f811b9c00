# Hand-off views

Generated files, not edited by hand. `make views` writes them from the final database into
build/views/, and `make views-text` copies these into views/. The sign-off command's rebuilt
check compares each with the one that `make views` builds (signoff/pic.toml, `[[rebuilt]]`).
doc/integration.rst describes each view and how the chip uses it.

The views of release 2.1 are rebuilt by `make views` from release 2.1's final database, the
database that `make flow-final` builds from this tree and `make signoff` signs off. Their run
is `release_2_1` (flow of commit 8f89cfc, runs/release_2_1.rst). The abstract keeps release 1.3's outline and pins with their shapes and
order, which `make check-lef-release` checks against tests/cases/lef_1_3/pic_top.lef. The scan
DEF lists no spare flip-flop, because the spares are placed after scan stitching and are on no
chain. The SHA-256 sums of the views that are not committed are in doc/release.rst.

| file | view |
|---|---|
| pic_top.lef | abstract, OpenROAD `write_abstract_lef` |
| pic_top_func_slow.lib, pic_top_func_fast.lib | timing model of the functional mode, OpenSTA `write_timing_model` and scripts/liberty_ocv.py |
| pic_top_shift_slow.lib, pic_top_shift_fast.lib | timing model of the shift mode, the same way |
| pic_func_slow.sdc, pic_func_fast.sdc, pic_shift_slow.sdc, pic_shift_fast.sdc | constraints against the clock ports, OpenSTA `write_sdc` in flow/views.tcl |
| pic_top_scan.def | scan chains in DEF 5.8 SCANCHAINS form, scripts/scan_description.py |

The GDS, the netlists and the SPEF files are built by `make views` and not committed; their
SHA-256 sums are in doc/release.rst.

## Earlier releases

The views of earlier releases stay at their commits, and their sums are in doc/release.rst.

| release | run | views |
|---|---|---|
| 2.0 | `release_2_0` | views/ at commit 126db6f (made by make at 9b71f38) |
| 1.3 | `release_1_3` | views/eco/ at commit 5408cba (made by make at 45632f8) |
| 1.2 | `release_1_2` | views/ at commit 740d5d6 |
| 1.1 | `signoff_1_1` | views/ at commit ec0e922 |
| 1.0 | `signoff_release` | views/ at commit f842539 |

The LEF of releases 1.0 to 1.3 is one file. Release 1.3's scan DEF lists its five new
registers in chains 0 and 2, and its SDC files and timing models differ from release 1.2's by a
few picoseconds in the port delays.
