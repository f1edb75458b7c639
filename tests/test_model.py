# ============================================================================
#  test_model.py    Checks of the transaction reference model
# ============================================================================

import json
import pathlib
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import xip_model as xm  # noqa: E402

CASES = sorted((ROOT / "tests" / "cases").glob("*.json"))

PORTS = {"i": xm.PORT_I, "d": xm.PORT_D, "s": xm.PORT_S}
DEVICES = {"ram": xm.RAM, "flash": xm.FLASH}
WINDOWS = {"code": 0, "data": 1}


# ----------------------------------------------------------------------------
#  Case interpreter
# ----------------------------------------------------------------------------

def number(text):
    return int(text, 0) if isinstance(text, str) else text


def operation(step):
    kind = step["op"]
    if kind in ("read", "write"):
        args = [kind, PORTS[step["port"]], number(step["address"]), step["size"]]
        if kind == "write":
            args.append(number(step["data"]))
        return tuple(args)
    if kind == "apb_read":
        return (kind, number(step["address"]))
    if kind == "apb_write":
        return (kind, number(step["address"]), number(step["data"]))
    raise ValueError(f"not a transfer: {kind}")


def response(expected):
    first, second = expected
    if isinstance(first, str) and first in (xm.OKAY, xm.ERROR):
        return (first, number(second))
    return (number(first), number(second))


def check(result, step, where):
    if "expect" in step:
        wanted = response(step["expect"])
        assert result.allowed == {wanted}, f"{where}: allowed {result.allowed}, expected {wanted}"
    if "allowed" in step:
        wanted = {response(item) for item in step["allowed"]}
        assert result.allowed == wanted, f"{where}: allowed {result.allowed}, expected {wanted}"
    if "path" in step:
        assert result.paths == {step["path"]}, f"{where}: path {result.paths}, expected {step['path']}"


def run_step(model, step, where):
    kind = step["op"]
    if kind == "load":
        model.load(DEVICES[step["device"]], number(step["address"]), bytes.fromhex(step["bytes"]))
    elif kind == "region":
        device, window = DEVICES[step["device"]], WINDOWS[step["window"]]
        values = (step["base"], step["limit"], step.get("offset", 0), step.get("enable", 1))
        for word, value in enumerate(values):
            address = xm.region_address(device, window, step["number"], word)
            assert model.apb_write(address, number(value)).allowed == {(0, 0)}, where
    elif kind == "drain":
        model.drain()
    elif kind == "begin_drain":
        model.begin_drain()
    elif kind == "begin_fill":
        model.begin_fill(DEVICES[step["device"]], number(step["address"]))
    elif kind == "end_fill":
        model.end_fill(DEVICES[step["device"]])
    elif kind == "reset":
        model.reset()
    elif kind == "device":
        contents = model.device_bytes(DEVICES[step["device"]], number(step["address"]), len(step["bytes"]) // 2)
        assert contents == {bytes.fromhex(step["bytes"])}, f"{where}: device holds {contents}"
    elif kind == "concurrent":
        results = model.concurrent([operation(item) for item in step["transfers"]])
        for index, (item, result) in enumerate(zip(step["transfers"], results)):
            check(result, item, f"{where}.{index}")
    else:
        check(getattr(model, "ahb_" + kind if kind in ("read", "write") else kind)(*operation(step)[1:]), step, where)


@pytest.mark.parametrize("path", CASES, ids=[path.stem for path in CASES])
def test_case(path):
    case = json.loads(path.read_text())
    model = xm.XipModel()
    for index, step in enumerate(case["steps"]):
        run_step(model, step, f"{path.stem} step {index}")


# ----------------------------------------------------------------------------
#  Direct checks
# ----------------------------------------------------------------------------

def test_cases_present():
    names = {path.stem for path in CASES}
    assert any(name.startswith("murphi_") for name in names)
    assert any(name.startswith("error_") for name in names)
    assert any(name.startswith("remap_") for name in names)


def test_reset_registers():
    model = xm.XipModel()
    assert model.apb_read(xm.REG_ID).value == (0x5843_0100, 0)
    assert model.apb_read(xm.REG_RAM_TIMING).value == (12, 0)
    assert model.apb_read(xm.REG_FLASH_TIMING).value == (0xEE10, 0)
    assert model.apb_read(xm.REG_RAM_FIFO_LEVEL).value == (0x0309, 0)
    assert model.apb_read(xm.REG_STATUS).value == (1, 0)
    assert model.apb_read(xm.REG_FIFO_FLAGS).value == (0x0808, 0)
    assert model.apb_read(0x020).value == (0, 1)
    assert model.apb_write(0x300, 1).value == (0, 1)


def test_write_buffer_room():
    model = xm.XipModel()
    for window in (0, 1):
        for word, value in enumerate((0x2000_0000, 0x200F_F000, 0, 1)):
            model.apb_write(xm.region_address(xm.RAM, window, 0, word), value)
    for index in range(xm.WB_ENTRIES - xm.WB_ROOM + 1):
        assert model.ahb_write(xm.PORT_S, 0x2000_0000 + 32 * index, 3, index).paths == {"posted"}
    assert model.ahb_write(xm.PORT_S, 0x2001_0000, 3, 1).paths == {"wait"}
    status = model.apb_read(xm.REG_STATUS).allowed
    assert ((xm.WB_ENTRIES - xm.WB_ROOM + 1) << 8, 0) in status


def test_bad_transfer_rejected():
    model = xm.XipModel()
    with pytest.raises(ValueError):
        model.ahb_read(xm.PORT_D, 0x1000_0002, 2)
    with pytest.raises(ValueError):
        model.ahb_read(xm.PORT_I, 0x1000_0000, 3)
