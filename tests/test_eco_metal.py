# =============================================================================
# test_eco_metal.py    The metal-only ECO's spare mapping and splice check
# =============================================================================
#
# scripts/eco_spares.py on the patch that scripts/eco_patch.py derives for
# the small case of tests/cases/eco (an OR2 and an inverter): mapped onto a
# spare group of NAND2, NOR2 and inverters, and its failure where the
# groups hold no gate that can build it. scripts/eco_wires.py on three
# small DEFs: a spliced net far from a net that the routing session moved,
# one within 0.3 um of that net's release wiring, and a splice that lost a
# wire.

import json
import os
import subprocess
import sys

from test_eco_scripts import CASES, ROOT, liberty, run_patch  # noqa: F401

SPARES_GOOD = """# spare cells of t, written by flow/spares.tcl
instance master role group x_um y_um
spare_g0_0 NAND2x1_ASAP7_75t_R spare 0 5.000 1.080
spare_g0_1 NOR2x1_ASAP7_75t_R spare 0 5.500 1.080
spare_g0_2 INVx1_ASAP7_75t_R spare 0 6.000 1.080
spare_g0_3 BUFx2_ASAP7_75t_R spare 0 6.200 1.080
spare_g0_tie0 TIELOx1_ASAP7_75t_R tie 0 6.500 1.080
spare_g1_0 NAND2x1_ASAP7_75t_R spare 1 40.000 40.000
spare_g1_1 INVx1_ASAP7_75t_R spare 1 40.500 40.000
"""

SPARES_BAD = """# spare cells of t, written by flow/spares.tcl
instance master role group x_um y_um
spare_g0_0 BUFx2_ASAP7_75t_R spare 0 5.000 1.080
spare_g0_tie0 TIELOx1_ASAP7_75t_R tie 0 6.500 1.080
"""


def run_spares(tmp_path, liberty, spares_text, delay=()):  # noqa: F811
    result = run_patch(tmp_path, liberty, "routed.v")
    assert result.returncode == 0, result.stdout + result.stderr
    (tmp_path / "spares.txt").write_text(spares_text)
    # the case's DEF with the places of its ports
    pins = ["PINS 8 ;"] + ["    - %s + NET %s + DIRECTION INPUT + USE SIGNAL\n      + PLACED ( %d 0 ) N ;"
                          % (port, port, 1000 * (index + 1))
                          for index, port in enumerate(["clk", "a", "b", "rst_n", "scan_en", "scan_in", "q0", "q1"])]
    text = open(os.path.join(CASES, "routed.def")).read()
    text = text.replace("COMPONENTS 8 ;", "\n".join(pins) + "\nEND PINS\nCOMPONENTS 8 ;")
    (tmp_path / "routed.def").write_text(text)
    command = [sys.executable, os.path.join(ROOT, "scripts", "eco_spares.py"),
               "--patch", str(tmp_path / "patch.json"), "--spares", str(tmp_path / "spares.txt"),
               "--routed-def", str(tmp_path / "routed.def"), "--liberty"] + liberty + \
              ["--prefix", "eco_test", "--out", str(tmp_path / "spares.json"), "--report", str(tmp_path / "spares.rpt")]
    if delay:
        command += ["--delay"] + list(delay)
    return subprocess.run(command, capture_output=True, text=True)


def test_spares_mapped(tmp_path, liberty):  # noqa: F811
    result = run_spares(tmp_path, liberty, SPARES_GOOD)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "ECO SPARES PASS" in result.stdout
    patch = json.load(open(tmp_path / "spares.json"))
    used = sorted(spare["inst"] for spare in patch["spares"])
    # OR2(!a, b) on a NAND2 and an inverter of the nearer group
    assert used == ["spare_g0_0", "spare_g0_2"], used
    assert patch["connections"][0]["inst"] == "r0"
    assert patch["connections"][0]["to"]["net"].startswith("eco_test_net_")


def test_spares_delay_chain(tmp_path, liberty):  # noqa: F811
    result = run_spares(tmp_path, liberty, SPARES_GOOD, delay=["rst_n=1"])
    assert result.returncode == 0, result.stdout + result.stderr
    patch = json.load(open(tmp_path / "spares.json"))
    buffer = [spare for spare in patch["spares"] if spare["master"].startswith("BUF")]
    assert len(buffer) == 1 and buffer[0]["inputs"]["A"] == {"port": "rst_n", "index": 0}, patch
    nand = [spare for spare in patch["spares"] if spare["master"].startswith("NAND2")][0]
    assert {"net": buffer[0]["output"]["Y"]} in nand["inputs"].values()


def test_spares_delay_on_unread_leaf(tmp_path, liberty):  # noqa: F811
    result = run_spares(tmp_path, liberty, SPARES_GOOD, delay=["scan_in=2"])
    assert result.returncode == 1, result.stdout + result.stderr
    assert "--delay names scan_in, which no tree reads" in result.stdout


def test_spares_fail_without_gates(tmp_path, liberty):  # noqa: F811
    result = run_spares(tmp_path, liberty, SPARES_BAD)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "maps onto no network of one or two spare gates" in result.stdout


DEF_HEAD = """VERSION 5.8 ;
DESIGN t ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 2 ;
    - a INVx1_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - b INVx1_ASAP7_75t_R + PLACED ( 9000 1080 ) N ;
END COMPONENTS
NETS 2 ;
"""


def write_def(path, touched_route, moved_route, moved_type="ROUTED"):
    text = DEF_HEAD + \
        "    - t ( a Y ) ( b A ) + USE SIGNAL\n      + ROUTED %s ;\n" % touched_route + \
        "    - m ( b Y ) ( a A ) + USE SIGNAL\n      + %s %s ;\n" % (moved_type, moved_route) + \
        "END NETS\nEND DESIGN\n"
    path.write_text(text)


def run_wires(tmp_path, release_moved, spliced_touched, routed_moved="M2 ( 1000 8000 ) ( 9000 * )",
              routed_type="ROUTED"):
    touched = "M2 ( 1000 2000 ) ( 9000 * )"
    write_def(tmp_path / "release.def", "M2 ( 1000 5000 ) ( 9000 * )", release_moved)
    write_def(tmp_path / "routed.def", touched, routed_moved, routed_type)
    write_def(tmp_path / "spliced.def", spliced_touched, release_moved)
    (tmp_path / "touched.json").write_text(json.dumps({"rerouted": ["t"]}))
    command = [sys.executable, os.path.join(ROOT, "scripts", "eco_wires.py"), str(tmp_path / "release.def"),
               str(tmp_path / "routed.def"), str(tmp_path / "spliced.def"), str(tmp_path / "touched.json"),
               "--changes", str(tmp_path / "changes.json"), "--moves", str(tmp_path / "moves.txt")]
    return subprocess.run(command, capture_output=True, text=True)


def test_wires_far_from_moved_net(tmp_path):
    result = run_wires(tmp_path, "M2 ( 1000 4000 ) ( 9000 * )", "M2 ( 1000 2000 ) ( 9000 * )")
    assert result.returncode == 0, result.stdout
    assert "moved by the routing session     1" in result.stdout
    assert json.load(open(tmp_path / "changes.json"))["rerouted"] == ["t"]


def test_wires_fail_beside_moved_net(tmp_path):
    result = run_wires(tmp_path, "M2 ( 1000 2200 ) ( 9000 * )", "M2 ( 1000 2000 ) ( 9000 * )")
    assert result.returncode == 1, result.stdout
    assert "FAIL spliced net t comes within 0.30 um of the release wiring of m on M2" in result.stdout


def test_wires_fail_on_lost_wire(tmp_path):
    result = run_wires(tmp_path, "M2 ( 1000 4000 ) ( 9000 * )", "M2 ( 1000 2000 ) ( 5000 * )")
    assert result.returncode == 1, result.stdout
    assert "FAIL touched net t differs between the routing session and the splice" in result.stdout


def test_wires_held_fixed_net_not_moved(tmp_path):
    # the routing session holds m FIXED with its release wiring: not moved,
    # so a spliced net close to it is not a failure of the splice
    release = "M2 ( 1000 2200 ) ( 9000 * )"
    result = run_wires(tmp_path, release, "M2 ( 1000 2000 ) ( 9000 * )", routed_moved=release,
                       routed_type="FIXED")
    assert result.returncode == 0, result.stdout
    assert "held FIXED there                 1" in result.stdout
    assert "moved by the routing session     0" in result.stdout


def test_wires_fail_beside_held_fixed_net_that_moved(tmp_path):
    # FIXED in the routing session, but with wiring other than the release's
    result = run_wires(tmp_path, "M2 ( 1000 2200 ) ( 9000 * )", "M2 ( 1000 2000 ) ( 9000 * )",
                       routed_type="FIXED")
    assert result.returncode == 1, result.stdout
    assert "FAIL spliced net t comes within 0.30 um of the release wiring of m on M2" in result.stdout
    assert "FAIL net m was held FIXED in the routing session, but its wiring there is not the release's" \
        in result.stdout
