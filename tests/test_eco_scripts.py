# =============================================================================
# test_eco_scripts.py    The functional ECO's patch and diff scripts on small cases
# =============================================================================
#
# scripts/eco_patch.py on three small netlists of ASAP7 cells (release,
# changed and routed, in tests/cases/eco): the patch it derives, and its
# failure on a routed netlist that differs from the release elsewhere.
# scripts/eco_diff.py on a start DEF and two results: one with only the
# ECO's own changes, and one with a start cell moved as well.

import gzip
import json
import os
import shutil
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "eco")
LIB_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
LIBS = ["asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz", "asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz",
        "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"]


@pytest.fixture(scope="module")
def liberty(tmp_path_factory):
    folder = tmp_path_factory.mktemp("liberty")
    paths = []
    for name in LIBS:
        source = os.path.join(LIB_DIR, name)
        if not os.path.exists(source):
            pytest.fail("ASAP7 Liberty missing: %s" % source)
        target = folder / name.replace(".gz", "")
        if name.endswith(".gz"):
            with gzip.open(source, "rb") as src, open(target, "wb") as dst:
                shutil.copyfileobj(src, dst)
        else:
            shutil.copy(source, target)
        paths.append(str(target))
    return paths


def run_patch(tmp_path, liberty, routed):
    command = [sys.executable, os.path.join(ROOT, "scripts", "eco_patch.py"), "--top", "t",
               "--release-synth", os.path.join(CASES, "release.v"),
               "--changed-synth", os.path.join(CASES, "changed.v"),
               "--routed", os.path.join(CASES, routed), "--routed-def", os.path.join(CASES, "routed.def"),
               "--liberty"] + liberty + ["--hold", "scan_en=0", "--prefix", "eco_test",
                                         "--work", str(tmp_path / "work"), "--patch", str(tmp_path / "patch.json"),
                                         "--report", str(tmp_path / "report.txt")]
    return subprocess.run(command, capture_output=True, text=True)


def test_patch_derived(tmp_path, liberty):
    result = run_patch(tmp_path, liberty, "routed.v")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "differs: register r0" in result.stdout
    assert "ECO PATCH PASS" in result.stdout
    patch = json.load(open(tmp_path / "patch.json"))
    assert patch["changed_registers"] == ["r0"]
    masters = sorted(cell["master"] for cell in patch["cells"])
    assert masters == ["INVx1_ASAP7_75t_R", "OR2x2_ASAP7_75t_R"]
    # the OR gate reads a through the routed netlist's buffer, which lies
    # nearer r0 than the port
    inputs = [cell["inputs"] for cell in patch["cells"] if cell["master"].startswith("OR2")][0]
    assert {"inst": "rebuffer0", "pin": "Y"} in inputs.values()
    assert patch["connections"] == [{"inst": "r0", "pin": "D", "to": {"net": "eco_test_net_0"},
                                     "from": {"inst": "g0", "pin": "Y"}}]


def test_patch_fails_on_other_difference(tmp_path, liberty):
    result = run_patch(tmp_path, liberty, "routed_bad.v")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "FAIL the routed netlist differs from the release synthesis at register r1" in result.stdout


def eco_result(tmp_path, moved, neighbour=False, allow=False):
    start = open(os.path.join(CASES, "routed.def")).read()
    final = start.replace("    - g0 AND2x4_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;\n", "")
    final = final.replace("    - FILLER_0_0 FILLER_ASAP7_75t_R + PLACED ( 6000 1080 ) N ;\n",
                          "    - eco_test_cell_0 OR2x2_ASAP7_75t_R + PLACED ( 6000 1080 ) N ;\n")
    final = final.replace("- d0 ( g0 Y ) ( r0 D ) + USE SIGNAL\n      + ROUTED M2 ( 2100 1200 ) ( 4100 * ) ;",
                          "- eco_test_net_0 ( eco_test_cell_0 Y ) ( r0 D ) + USE SIGNAL\n"
                          "      + ROUTED M2 ( 4100 1200 ) ( 6100 * ) ;")
    if moved:
        final = final.replace("- r1 SDFHx1_ASAP7_75t_R + PLACED ( 8000 2160 ) FS",
                              "- r1 SDFHx1_ASAP7_75t_R + PLACED ( 8108 2160 ) FS")
    if neighbour:
        final = final.replace("+ ROUTED M2 ( 3100 1200 ) ( 8100 * ) ;", "+ ROUTED M2 ( 3100 1416 ) ( 8100 * ) ;")
    (tmp_path / "start.def").write_text(start)
    (tmp_path / "final.def").write_text(final)
    changes = {"added": ["eco_test_cell_0"], "removed": ["g0"], "removed_fillers": ["FILLER_0_0"],
               "added_fillers": [], "resized": [], "moved": [], "rerouted": ["eco_test_net_0"],
               "removed_nets": ["d0"], "router_violations": 0}
    (tmp_path / "changes.json").write_text(json.dumps(changes))
    command = [sys.executable, os.path.join(ROOT, "scripts", "eco_diff.py"), str(tmp_path / "start.def"),
               str(tmp_path / "final.def"), str(tmp_path / "changes.json"), "--report", str(tmp_path / "diff.txt")]
    if allow:
        command.append("--allow-router-moves")
    return subprocess.run(command, capture_output=True, text=True)


def test_diff_passes_own_changes(tmp_path):
    result = eco_result(tmp_path, moved=False)
    assert result.returncode == 0, result.stdout
    assert "cells_added              1" in result.stdout
    assert "cells_removed            1" in result.stdout
    assert "ECO DIFF PASS" in result.stdout


def test_diff_fails_on_moved_cell(tmp_path):
    result = eco_result(tmp_path, moved=True)
    assert result.returncode == 1, result.stdout
    assert "FAIL cell r1 moved" in result.stdout
    assert "ECO DIFF FAIL" in result.stdout


def test_diff_neighbour_moved_by_router(tmp_path):
    strict = eco_result(tmp_path, moved=False, neighbour=True)
    assert strict.returncode == 1, strict.stdout
    assert "FAIL net d1 routed again, but the ECO did not touch it" in strict.stdout
    listed = eco_result(tmp_path, moved=False, neighbour=True, allow=True)
    assert listed.returncode == 0, listed.stdout
    assert "wiring moved by the router alone, connections unchanged  1  (d1)" in listed.stdout
