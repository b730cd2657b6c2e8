# =============================================================================
# test_gds_layer_diff.py    Layer XOR script on small generated GDS files
# =============================================================================

import json
import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "gds_layer_diff.py")
MOVE = os.path.join(ROOT, "scripts", "gds_move_cell.py")
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

# A top with an inverter and a block of two more, routed on M2. Each
# variant changes one thing.
BUILDER = r'''
import sys
import klayout.db as kdb

path, variant = sys.argv[1], sys.argv[2]
layout = kdb.Layout()
layout.dbu = 0.00025
layer = lambda number: layout.layer(number, 0)

inverter = layout.create_cell("INVx1_ASAP7_75t_R")
if variant != "routing_only":
    inverter.shapes(layer(11)).insert(kdb.DBox(0.0, 0.05, 0.2, 0.22))
    inverter.shapes(layer(17)).insert(kdb.DBox(0.02, 0.0, 0.04, 0.27))
inverter.shapes(layer(19)).insert(kdb.DBox(0.09, 0.05, 0.108, 0.22))
if variant == "cell_master":
    inverter.shapes(layer(17)).insert(kdb.DBox(0.15, 0.0, 0.17, 0.27))

block = layout.create_cell("block")
for x in (1.0, 2.0):
    block.insert(kdb.DCellInstArray(inverter.cell_index(), kdb.DTrans(x, 0.27)))

top = layout.create_cell("other_top" if variant == "other_top" else "small_top")
top.insert(kdb.DCellInstArray(block.cell_index(), kdb.DTrans(0.0, 0.0)))
top.insert(kdb.DCellInstArray(inverter.cell_index(), kdb.DTrans(5.0, 0.54)))
top.shapes(layer(20)).insert(kdb.DBox(0.0, 0.4, 6.0, 0.418))
if variant == "metal":
    top.shapes(layer(20)).insert(kdb.DBox(0.0, 0.6, 4.0, 0.618))
    top.shapes(layer(19)).insert(kdb.DBox(0.0, 0.531, 6.0, 0.549))
if variant == "new_layer":
    top.shapes(layer(90)).insert(kdb.DBox(0.0, 0.0, 6.0, 1.0))
layout.write(path)
'''


@pytest.fixture(scope="module")
def python():
    if not os.path.isdir(PLATFORM):
        pytest.fail("ASAP7 platform missing: %s" % PLATFORM)
    for candidate in (sys.executable, os.environ.get("PYTHON_EXE", "/opt/eda/bin/python3")):
        if subprocess.run([candidate, "-c", "import klayout.db"], capture_output=True).returncode == 0:
            return candidate
    pytest.fail("no Python with the klayout module (python3 or $PYTHON_EXE)")


@pytest.fixture(scope="module")
def gds(python, tmp_path_factory):
    folder = tmp_path_factory.mktemp("gds")

    def build(variant):
        path = str(folder / (variant + ".gds"))
        if not os.path.exists(path):
            subprocess.run([python, "-c", BUILDER, path, variant], check=True)
        return path
    return build


def compare(python, tmp_path, reference, changed, *options):
    report = str(tmp_path / "diff.json")
    command = [python, SCRIPT, reference, changed, "--top", "small_top", "--platform", PLATFORM,
               "--threads", "2", "--tile-um", "2", "--json", report] + list(options)
    result = subprocess.run(command, capture_output=True, text=True)
    layers = {}
    if os.path.exists(report):
        for row in json.load(open(report))["layers"]:
            key = (row["layer"], row["datatype"]) + (() if row["shapes"] == "all" else ("cells",))
            layers[key] = row
    return result, layers


def test_identical(python, gds, tmp_path):
    result, layers = compare(python, tmp_path, gds("release"), gds("release"), "--base-identical")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "PASS base layers identical (2), metal layers that differ: none" in result.stdout
    assert layers[(19, 0)]["class"] == "metal" and layers[(17, 0)]["class"] == "base"
    assert all(row["xor_polygons"] == 0 and row["xor_area_um2"] == 0 for row in layers.values())


def test_metal_change_passes(python, gds, tmp_path):
    result, layers = compare(python, tmp_path, gds("release"), gds("metal"), "--base-identical")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "metal layers that differ: M1 drawing 19/0, M2 drawing 20/0" in result.stdout
    assert layers[(20, 0)]["xor_polygons"] == 1
    assert layers[(20, 0)]["xor_area_um2"] == pytest.approx(4.0 * 0.018)
    assert layers[(19, 0)]["xor_polygons"] == 1
    assert layers[(19, 0, "cells")]["xor_polygons"] == 0


def test_moved_cell_fails(python, gds, tmp_path):
    moved = str(tmp_path / "moved.gds")
    subprocess.run([python, MOVE, gds("release"), moved, "--top", "small_top",
                    "--master", "INVx1_ASAP7_75t_R", "--dx", "0.054"], check=True, capture_output=True)
    result, layers = compare(python, tmp_path, gds("release"), moved, "--base-identical")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "FAIL base layers differ: Active drawing 11/0" in result.stdout
    assert "LISD drawing 17/0" in result.stdout
    assert layers[(11, 0)]["xor_area_um2"] == pytest.approx(2 * 0.054 * 0.17)
    assert layers[(19, 0)]["xor_polygons"] == 2
    assert layers[(19, 0, "cells")]["xor_polygons"] == 2
    assert layers[(20, 0)]["xor_polygons"] == 0


def test_cell_master_change_in_every_placement(python, gds, tmp_path):
    result, layers = compare(python, tmp_path, gds("release"), gds("cell_master"), "--base-identical")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "FAIL base layers differ: LISD drawing 17/0 (0.016200 um2, 3 polygons, 0 texts)" in result.stdout
    flat, flat_layers = compare(python, tmp_path, gds("release"), gds("cell_master"), "--base-identical", "--flat")
    assert flat.returncode == 1, flat.stdout + flat.stderr
    for key, row in layers.items():
        assert (row["xor_area_um2"], row["xor_polygons"]) == (
            flat_layers[key]["xor_area_um2"], flat_layers[key]["xor_polygons"]), key


def test_layer_in_one_file_fails(python, gds, tmp_path):
    result, layers = compare(python, tmp_path, gds("release"), gds("new_layer"), "--base-identical")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "FAIL layer M9 drawing 90/0 only in the changed" in result.stdout
    assert layers[(90, 0)]["xor_area_um2"] == pytest.approx(6.0)
    result, _ = compare(python, tmp_path, gds("release"), gds("new_layer"))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "DIFFER 1 of 5 layers differ: M9 drawing 90/0" in result.stdout


def test_no_base_layer_fails(python, gds, tmp_path):
    result, _ = compare(python, tmp_path, gds("routing_only"), gds("routing_only"), "--base-identical")
    assert result.returncode == 1
    assert "FAIL no base layer in either file" in result.stdout


def test_missing_top_fails(python, gds, tmp_path):
    result, layers = compare(python, tmp_path, gds("release"), gds("other_top"), "--base-identical")
    assert result.returncode == 1
    assert "FAIL no cell small_top in" in result.stdout
    assert not layers


def test_unreadable_file_fails(python, gds, tmp_path):
    broken = tmp_path / "broken.gds"
    broken.write_text("not a stream file\n")
    result, _ = compare(python, tmp_path, gds("release"), str(broken), "--base-identical")
    assert result.returncode == 1
    assert "FAIL cannot read" in result.stdout
