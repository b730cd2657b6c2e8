# eco: patches of a functional ECO

This folder holds the source changes of a functional ECO as patches while
the released design stays as it is. It holds none now. Release 1.2 changed
the reset value of `CONTROL` as a functional ECO on the routed top of
release 1.1 (commit `8317580` holds its patches and scripts); release 2.0
took that change into `rtl/` and `tb/` and laid out every level again with
spare cells.

The next ECO starts from a release named on make's command line:

    make eco-func ECO_RELEASE=COMMIT

`make frozen-unchanged ECO_RELEASE=COMMIT` fails if the RTL, the bench, the
layout scripts or the constraints differ from that commit. `make eco-source`
copies `rtl/` and `tb/` to `build/eco/source` and applies every patch here.
The design description `designs/mcc_top_eco.json` and the sign-off
configuration `signoff/mcc_top_eco.toml` read that copy. The ECO itself,
from the changed synthesis to the final views, is in `flow/eco_func.mk`;
a metal-only ECO reconnects the spare cells that `build/*/spares.txt` lists
(integration notes, section 10).
