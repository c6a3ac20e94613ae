# Pin compatibility check tests

import copy
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SCRIPTS = ROOT / "scripts"
TABLE = ROOT / "flow" / "g900" / "pins_1_0.txt"
TRACK = 0.144

sys.path.insert(0, str(SCRIPTS))

from lef_pins import Shape, read_table  # noqa: E402


def lef_text(macro):
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "UNITS", "    DATABASE MICRONS 1000 ;",
             "END UNITS", "", f"MACRO {macro.name}"]
    for keyword, words in macro.outline.items():
        lines.append(f"  {keyword} {' '.join(words)} ;")
    for pin in macro.pins.values():
        lines += [f"  PIN {pin.name}", f"    DIRECTION {pin.direction} ;", f"    USE {pin.use} ;", "    PORT"]
        for layer in sorted({shape.layer for shape in pin.shapes}):
            lines.append(f"      LAYER {layer} ;")
            lines += [f"        RECT  {shape.text()} ;" for shape in pin.shapes if shape.layer == layer]
        lines += ["    END", f"  END {pin.name}"]
    lines += ["  OBS", "    LAYER M1 ;", f"     RECT  0 0 {macro.outline['SIZE'][0]} {macro.outline['SIZE'][2]} ;",
              "  END", f"END {macro.name}", "END LIBRARY"]
    return "\n".join(lines) + "\n"


def shifted(shape, dx=0.0, dy=0.0):
    x1, y1, x2, y2 = (float(value) for value in shape.rect)
    return Shape(shape.layer, tuple(f"{value:.4f}".rstrip("0").rstrip(".") for value in (x1 + dx, y1 + dy, x2 + dx, y2 + dy)))


def run_check(tmp_path, text, table=TABLE):
    lef = tmp_path / "lugger_iq.lef"
    lef.write_text(text)
    result = subprocess.run([sys.executable, str(SCRIPTS / "check_pins.py"), str(lef), str(table)],
                            capture_output=True, text=True, timeout=120)
    print(result.stdout)
    return result


def failed_with(result, message, count=None):
    lines = result.stdout.strip().splitlines()
    assert result.returncode == 1, result.stdout + result.stderr
    assert any(message in line for line in lines), result.stdout
    if count is None:
        assert lines[-1].startswith("check pins: FAIL")
    else:
        assert lines[-1] == f"check pins: FAIL, {count} mismatches"


@pytest.fixture
def release():
    assert TABLE.is_file(), f"{TABLE} is missing"
    return read_table(TABLE)


def signal_pin(macro, layer=None):
    for pin in macro.pins.values():
        if pin.use == "SIGNAL" and len(pin.shapes) == 1 and layer in (None, pin.shapes[0].layer):
            return pin
    raise AssertionError(f"no signal pin with one shape on {layer}")


def test_release_passes(tmp_path, release):
    result = run_check(tmp_path, lef_text(release))
    assert result.returncode == 0, result.stdout + result.stderr
    assert result.stdout.strip().splitlines()[-1] == (
        f"check pins: PASS, {len(release.pins)} pins and {release.shape_count()} shapes match release 1.0")


def test_table_holds_supplies(release):
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        assert name in release.pins and release.pins[name].use == use
        assert release.pins[name].shapes


def test_offset_within_tolerance_passes(tmp_path, release):
    pin = signal_pin(release)
    pin.shapes = [shifted(shape, 0.0004, -0.0004) for shape in pin.shapes]
    assert run_check(tmp_path, lef_text(release)).returncode == 0


def test_moved_shape_fails(tmp_path, release):
    pin = signal_pin(release)
    before = pin.shapes[0]
    pin.shapes = [shifted(before, dy=TRACK)]
    result = run_check(tmp_path, lef_text(release))
    failed_with(result, f"moved shape: {pin.name} on {before.layer} at {pin.shapes[0].text()}, "
                        f"release 1.0 has {before.text()}", 1)


def test_renamed_pin_fails(tmp_path, release):
    pin = signal_pin(release)
    renamed = copy.deepcopy(pin)
    renamed.name = pin.name.replace("[", "_x[")
    release.pins = {renamed.name if name == pin.name else name: renamed if name == pin.name else other
                    for name, other in release.pins.items()}
    result = run_check(tmp_path, lef_text(release))
    failed_with(result, f"missing pin: {pin.name}", 2)
    failed_with(result, f"extra pin: {renamed.name}", 2)


def test_dropped_pin_fails(tmp_path, release):
    pin = signal_pin(release)
    del release.pins[pin.name]
    failed_with(run_check(tmp_path, lef_text(release)), f"missing pin: {pin.name}", 1)


def test_outline_fails(tmp_path, release):
    width, _, height = release.outline["SIZE"]
    release.outline["SIZE"] = [width, "BY", f"{float(height) + 0.27:g}"]
    failed_with(run_check(tmp_path, lef_text(release)), "wrong outline: SIZE", 1)


def test_wrong_layer_fails(tmp_path, release):
    pin = signal_pin(release, "M4")
    pin.shapes = [Shape("M6", pin.shapes[0].rect)]
    failed_with(run_check(tmp_path, lef_text(release)), f"wrong layer: {pin.name} on M6", 1)


def test_wrong_direction_fails(tmp_path, release):
    pin = next(pin for pin in release.pins.values() if pin.direction == "INPUT")
    pin.direction = "OUTPUT"
    failed_with(run_check(tmp_path, lef_text(release)), f"wrong direction: {pin.name} is OUTPUT", 1)


def test_moved_supply_strap_fails(tmp_path, release):
    pin = release.pins["VDD"]
    pin.shapes[0] = shifted(pin.shapes[0], dx=1.0)
    failed_with(run_check(tmp_path, lef_text(release)), "moved shape: VDD on M9", 1)


def test_missing_files_fail(tmp_path, release):
    failed_with(run_check(tmp_path, lef_text(release), table=tmp_path / "absent.txt"), "No such file")
    result = subprocess.run([sys.executable, str(SCRIPTS / "check_pins.py"), str(tmp_path / "absent.lef"), str(TABLE)],
                            capture_output=True, text=True, timeout=120)
    failed_with(result, "No such file")


@pytest.mark.parametrize("change, message", [
    (lambda text: text.replace("MACRO ", "MACROS "), "no MACRO found"),
    (lambda text: text.replace("    USE SIGNAL ;", "    USE SIGNAL ;\n    TAPERRULE wide ;", 1), "cannot parse"),
    (lambda text: text.replace("        RECT  ", "        RECT MASK 1 ", 1), "cannot parse"),
    (lambda text: text.replace("      LAYER ", "      LAYER M4 SPACING 0.1 ;\n      LAYER ", 1), "cannot parse"),
])
def test_unreadable_lef_fails(tmp_path, release, change, message):
    failed_with(run_check(tmp_path, change(lef_text(release))), message)


def test_lef_without_pins_fails(tmp_path, release):
    release.pins = {}
    failed_with(run_check(tmp_path, lef_text(release)), "has no pins")


def test_unparsable_table_row_fails(tmp_path, release):
    table = tmp_path / "pins.txt"
    rows = TABLE.read_text().splitlines()
    table.write_text("\n".join(rows + ["scan_in[0] INPUT SIGNAL M5 3.792 0 3.816"]) + "\n")
    failed_with(run_check(tmp_path, lef_text(release), table=table), "table line")
