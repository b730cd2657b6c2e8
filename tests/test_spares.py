# =============================================================================
# test_spares.py    Spare check on the small cases of tests/cases/spares
# =============================================================================

import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "spares")
LEF_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
LEFS = [os.path.join(LEF_DIR, "asap7sc7p5t_28_%s_1x_220121a.lef" % flavour) for flavour in ("L", "R", "SL")]
REACH_UM = "20"


@pytest.fixture(scope="module")
def lefs():
    for path in LEFS:
        if not os.path.exists(path):
            pytest.fail("ASAP7 LEF missing: %s" % path)
    return LEFS


def run_check(lefs, layout, spare_list=None):
    command = [sys.executable, os.path.join(ROOT, "scripts", "check_spares.py"), "spare_case",
               "--list", spare_list or os.path.join(CASES, "spares.txt"), "--def", layout,
               "--lef"] + lefs + ["--max-distance", REACH_UM]
    return subprocess.run(command, capture_output=True, text=True)


def failures(result):
    return [line for line in result.stdout.splitlines() if line.startswith("FAIL")]


# Good case with its text changed. Each replaced text must occur once.
def changed_case(tmp_path, name, replacements, source="good.def"):
    text = open(os.path.join(CASES, source)).read()
    for old, new in replacements:
        assert text.count(old) == 1, old
        text = text.replace(old, new)
    path = tmp_path / name
    path.write_text(text)
    return str(path)


# =============================================================================
# Good case and the bad cases of check-spares-bad
# =============================================================================

def test_good_case_passes(lefs):
    result = run_check(lefs, os.path.join(CASES, "good.def"))
    assert result.returncode == 0, result.stdout + result.stderr
    assert failures(result) == []
    assert "SPARES spare_case PASS" in result.stdout
    lines = result.stdout.splitlines()
    assert any(line.split() == ["groups", "2"] for line in lines)
    assert any(line.split() == ["spares", "5"] for line in lines)
    assert any(line.split() == ["INVx1_ASAP7_75t_R", "2"] for line in lines)
    assert any(line.split()[:3] == ["tie", "cells", "2"] for line in lines)
    # taps, fillers, decaps and spares are not logic; the logic tie is
    assert any(line.split() == ["logic", "cells", "4"] for line in lines)
    assert "farthest logic cell            15.282 um  u_nand, group 0" in result.stdout


@pytest.mark.parametrize("case, message", [
    ("floating_input", "FAIL input B of spare spare_g0_1 floats"),
    ("driving_output", "FAIL output Y of spare spare_g1_0 is on net n1"),
    ("unlisted_spare", "FAIL component spare_g0_3 (BUFx2_ASAP7_75t_R) is not in the spare list"),
    ("far_cell", "FAIL logic cell u_far lies 41.526 um (x plus y) from its nearest spare group (group 0), limit 20 um"),
])
def test_bad_case_fails(lefs, case, message):
    result = run_check(lefs, os.path.join(CASES, case + ".def"))
    assert result.returncode == 1, result.stdout + result.stderr
    assert failures(result) == [message]
    assert "SPARES spare_case FAIL" in result.stdout


# =============================================================================
# Further faults, made from the good case
# =============================================================================

@pytest.mark.parametrize("name, replacements, message", [
    ("missing.def", [("COMPONENTS 16 ;", "COMPONENTS 15 ;"),
                     ("    - spare_g1_1 NOR2x1_ASAP7_75t_R + PLACED ( 40014 5130 ) FS ;\n", ""),
                     (" ( spare_g1_1 A ) ( spare_g1_1 B )", "")],
     "FAIL spare spare_g1_1 is listed but not in the DEF"),
    ("master.def", [("spare_g0_2 INVx1_ASAP7_75t_R", "spare_g0_2 INVx2_ASAP7_75t_R")],
     "FAIL spare spare_g0_2 is INVx2_ASAP7_75t_R in the DEF, INVx1_ASAP7_75t_R in the list"),
    ("moved.def", [("spare_g1_0 INVx1_ASAP7_75t_R + PLACED ( 40014 4860 )",
                    "spare_g1_0 INVx1_ASAP7_75t_R + PLACED ( 40068 4860 )")],
     "FAIL spare spare_g1_0 is at 40.068 4.860, listed at 40.014 4.860"),
    ("logic_driver.def", [(" ( spare_g1_1 B ) + USE", " + USE"),
                          ("- n2 ( u_nand Y ) ( r_q\\[0\\] D )", "- n2 ( u_nand Y ) ( r_q\\[0\\] D ) ( spare_g1_1 B )")],
     "FAIL input B of spare spare_g1_1 is on net n2, which no tie cell of the list drives"),
    ("other_group.def", [(" ( spare_g1_1 B ) + USE", " + USE"),
                         ("( spare_g0_2 A ) + USE", "( spare_g0_2 A ) ( spare_g1_1 B ) + USE")],
     "FAIL input B of spare spare_g1_1 (group 1) is tied by spare_g0_tie0 of another group"),
])
def test_further_faults(lefs, tmp_path, name, replacements, message):
    result = run_check(lefs, changed_case(tmp_path, name, replacements))
    assert result.returncode == 1, result.stdout + result.stderr
    assert failures(result) == [message]


def test_tie_driving_logic(lefs, tmp_path):
    layout = changed_case(tmp_path, "tie_logic.def", [
        ("- a ( PIN a ) ( u_inv A ) ( u_nand A )", "- a ( PIN a ) ( u_inv A )"),
        ("( spare_g1_1 B ) + USE", "( spare_g1_1 B ) ( u_nand A ) + USE")])
    result = run_check(lefs, layout)
    assert result.returncode == 1, result.stdout
    assert failures(result) == ["FAIL tie cell spare_g1_tie0 drives u_nand A, not a spare input"]


def test_spare_on_a_port(lefs, tmp_path):
    layout = changed_case(tmp_path, "port.def", [("( u_tie H ) ( PIN enable )", "( spare_g0_2 Y ) ( PIN enable )")])
    result = run_check(lefs, layout)
    assert result.returncode == 1, result.stdout
    assert failures(result) == ["FAIL output Y of spare spare_g0_2 is on net enable"]


# =============================================================================
# Inputs that cannot be read
# =============================================================================

@pytest.mark.parametrize("name, replacements, message", [
    ("no_nets.def", [("NETS 8 ;", "# NETS 8 ;"), ("END NETS", "# END NETS")],
     "FAIL unparsed line: - spare_g0_lo0 ( spare_g0_tie0 L )"),
    ("truncated.def", [("END NETS\n\nEND DESIGN\n", "END NETS\n")], "FAIL no END DESIGN section in"),
    ("count.def", [("COMPONENTS 16 ;", "COMPONENTS 17 ;")], "FAIL COMPONENTS declares 17, 16 read"),
    ("units.def", [("UNITS DISTANCE MICRONS 1000 ;\n", "")],
     "FAIL no UNITS DISTANCE MICRONS ahead of COMPONENTS"),
    ("component.def", [("- u_inv INVx1_ASAP7_75t_R + PLACED ( 10044 5130 ) FS ;",
                        "- u_inv INVx1_ASAP7_75t_R + PLACED ( 10044 ) FS ;")],
     "FAIL unparsed placement: - u_inv INVx1_ASAP7_75t_R + PLACED ( 10044 ) FS ;"),
    ("connection.def", [("- n2 ( u_nand Y ) ( r_q\\[0\\] D )", "- n2 ( u_nand Y ) ( r_q\\[0\\] D")],
     "FAIL unparsed connection of net n2: ( r_q\\[0\\] D"),
])
def test_unreadable_layout(lefs, tmp_path, name, replacements, message):
    result = run_check(lefs, changed_case(tmp_path, name, replacements))
    assert result.returncode == 1, result.stdout + result.stderr
    assert result.stdout.splitlines()[-2].startswith(message), result.stdout
    assert result.stdout.splitlines()[-1] == "SPARES spare_case FAIL"


def test_missing_section(lefs, tmp_path):
    text = open(os.path.join(CASES, "good.def")).read()
    path = tmp_path / "no_nets.def"
    path.write_text(text[:text.index("NETS 8 ;")] + text[text.index("END NETS\n") + len("END NETS\n"):])
    result = run_check(lefs, str(path))
    assert result.returncode == 1, result.stdout
    assert failures(result) == ["FAIL no NETS section in %s" % path]


def test_missing_files(lefs, tmp_path):
    result = run_check(lefs, str(tmp_path / "none.def"))
    assert result.returncode == 1
    assert "FAIL [Errno 2] No such file or directory" in result.stdout
    result = run_check(lefs, os.path.join(CASES, "good.def"), str(tmp_path / "none.txt"))
    assert result.returncode == 1
    assert "FAIL [Errno 2] No such file or directory" in result.stdout


@pytest.mark.parametrize("text, message", [
    ("instance master role x_um y_um\n", "header 'instance master role group x_um y_um' expected"),
    ("# comment only\n", "no header line"),
    ("instance master role group x_um y_um\nspare_g0_tie0 TIELOx1_ASAP7_75t_R tie 0 6.480 4.860\n",
     "no spare cells listed"),
    ("instance master role group x_um y_um\nspare_g1_0 INVx1_ASAP7_75t_R spare 0 40.014 4.860\n",
     "spare_g1_0 is not a spare name of group 0"),
    ("instance master role group x_um y_um\nspare_g0_0 SDFHx1_ASAP7_75t_R spare 0 5.02 4.860\n",
     "position 5.02 4.860 is not in um with 3 decimals"),
    ("instance master role group x_um y_um\nspare_g0_0 SDFHx1_ASAP7_75t_R spare 0 5.022\n",
     "unparsed line: spare_g0_0 SDFHx1_ASAP7_75t_R spare 0 5.022"),
])
def test_unreadable_list(lefs, tmp_path, text, message):
    path = tmp_path / "spares.txt"
    path.write_text(text)
    result = run_check(lefs, os.path.join(CASES, "good.def"), str(path))
    assert result.returncode == 1, result.stdout
    assert message in result.stdout
