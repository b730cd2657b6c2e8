# eco: the changes of release 1.2 as patches

Release 1.2 changes one reset value in the top's own logic after release
1.1 was signed off, and makes the change as a functional ECO on the routed
top of release 1.1. The frozen design stays as it is: `rtl/`, `tb/`, the
layout scripts and the constraints are release 1.1's (commit `ca36066`),
and make rebuilds its databases from them. `make frozen-unchanged` fails if
any of those files differs from that commit.

| Patch | Applies to | Change |
|---|---|---|
| `mcc_config.patch` | `rtl/top/mcc_config.sv` | `CONTROL` resets to `0x0000_0102` (`MARGIN` 2, `CHROMA_VSUB` 1) |
| `mcc_tb.patch` | `tb/mcc_tb.sv` | the test `control_reset` and the bench's register model with the new reset value |

`make eco-source` copies `rtl/` and `tb/` to `build/eco/source` and applies
every patch here; release 1.2's design description
(`designs/mcc_top_eco.json`) and sign-off configuration
(`signoff/mcc_top_eco.toml`) read that copy. `make eco-test-first` runs
`control_reset` on release 1.1's RTL, where it must fail. The ECO itself,
from the changed synthesis to the final views, is in `flow/eco_func.mk`.

The documents, the reference model (`model/mcc_ref.py`) and its tests
describe release 1.2 and are changed in place (Tarnow-MCC specification,
section 13).
