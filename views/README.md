# Hand-off views

Generated files, not edited by hand. `make views` writes them from the final database into
build/views/, and `make views-text` copies these into views/. The sign-off command's rebuilt
check compares each with the one that `make views` builds (signoff/pic.toml, `[[rebuilt]]`).
They were built from the final database of run `release_1_2`, release 1.2 (flow of the commit
that added these views, at 8 threads: the flow of commit c7ebc2d with net `_18249_` routed again
by the ECO, runs/drc_notch.rst). Against run `signoff_1_2`, whose views they replace, only the
four timing models changed. The LEF and the scan DEF are unchanged from release 1.1 (run
`signoff_1_1`), and the LEF from release 1.0 (run `signoff_release`, commit c576473).
doc/integration.rst describes each view and how the chip uses it.

| file | view |
|---|---|
| pic_top.lef | abstract, OpenROAD `write_abstract_lef` |
| pic_top_func_slow.lib, pic_top_func_fast.lib | timing model of the functional mode, OpenSTA `write_timing_model` and scripts/liberty_ocv.py |
| pic_top_shift_slow.lib, pic_top_shift_fast.lib | timing model of the shift mode, the same way |
| pic_func_slow.sdc, pic_func_fast.sdc, pic_shift_slow.sdc, pic_shift_fast.sdc | constraints against the clock ports, OpenSTA `write_sdc` in flow/views.tcl |
| pic_top_scan.def | scan chains in DEF 5.8 SCANCHAINS form, scripts/scan_description.py |

The GDS, the netlists and the SPEF files are built by `make views` and not committed; their
SHA-256 sums are in doc/release.rst.

## Release 1.3

views/eco/ holds the same text views of release 1.3, built by `make eco-views` from the ECO's
final database (eco/signoff.mk) and copied by `make eco-views-text`; signoff/pic_eco.toml's
`[[rebuilt]]` compares them with build/views_eco/. They are those of run `release_1_3`, whose
clean `make signoff` built the same ten files (runs/release_1_3.rst); the sums of its GDS,
SPEF files and netlists are in doc/release.rst. Against release 1.2 the LEF is the same
file. The scan DEF lists the five new registers, which the ECO stitched into chain 0 (the four bits
of `u_out.older`, now 1,898 flops) and chain 2 (`u_seq.discard`, now 1,894). The port delays of the SDC files and the timing models move by a few
picoseconds, because the new registers on the `clk` tree move the mean register arrival that
they count from (3.711 to 3.717 ns at slow in `func`).
