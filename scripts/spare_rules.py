"""The spare-cell clusters of release 1.2: their names, mixes and reach."""

from __future__ import annotations

import re
from pathlib import Path

from layout_def import LayoutError

# Every spare cell and tie net is named spare12_*; cells that a repair adds are eco12_*.
PREFIX = "spare12_"
REPAIR_PREFIX = "eco12_"

REACH_UM = 20.0
REACH_DATAPATH_UM = 10.0

CONTROL_UNITS = ("register_port", "core_access", "sequencer", "coefficient_loader")

# Registers of the control units that are data words or copies of the read-port controls
# spread over the array: the loader's write word and the coefficient operands and capture
# stage, and the sequencer's stage, source, slot and live copies. Control clusters stand at
# the others, and datapath clusters serve these.
CONTROL_PIPELINE = re.compile(
    r"^u_coefficients\.(?:tap\d\.)?(?:write_data_q|operand\d*_q|stage_q)(?:\[|\$)"
    r"|^u_sequencer\.(?:tap\d\.)?(?:live|\w+_stage\d*|quarter_select\d*|source_\w+|read_slot\d*|read\d|write\d"
    r"|transport_source)(?:\[|\$)")
TIGHT_UNITS = ("lane",)

# (cell, count, label); LVT only, since a metal-only change can't change a cell's Vt
CONTROL_MIX = [
    ("INVx1_ASAP7_75t_L", 3, "inv1"),
    ("INVx2_ASAP7_75t_L", 1, "inv2"),
    ("BUFx2_ASAP7_75t_L", 1, "buf2"),
    ("BUFx4_ASAP7_75t_L", 1, "buf4"),
    ("NAND2x1_ASAP7_75t_L", 2, "nand2"),
    ("NOR2x1_ASAP7_75t_L", 3, "nor2"),
    ("AND2x2_ASAP7_75t_L", 2, "and2"),
    ("OR2x2_ASAP7_75t_L", 1, "or2"),
    ("NAND3x1_ASAP7_75t_L", 1, "nand3"),
    ("NOR3x1_ASAP7_75t_L", 1, "nor3"),
    ("AND4x1_ASAP7_75t_L", 1, "and4"),
    ("NOR4xp25_ASAP7_75t_L", 2, "nor4"),
    ("AO22x1_ASAP7_75t_L", 1, "ao22"),
    ("AOI22x1_ASAP7_75t_L", 1, "aoi22"),
    ("OAI22x1_ASAP7_75t_L", 1, "oai22"),
    ("XOR2x1_ASAP7_75t_L", 1, "xor2"),
    ("XNOR2x1_ASAP7_75t_L", 1, "xnor2"),
    ("FAx1_ASAP7_75t_L", 1, "fa"),
    ("SDFHx1_ASAP7_75t_L", 4, "sdfh"),
    ("ICGx1_ASAP7_75t_L", 1, "icg"),
    ("TIELOx1_ASAP7_75t_L", 1, "tielo"),
    ("TIEHIx1_ASAP7_75t_L", 1, "tiehi"),
]

DATAPATH_MIX = [
    ("INVx1_ASAP7_75t_L", 1, "inv1"),
    ("INVx2_ASAP7_75t_L", 1, "inv2"),
    ("NAND2x1_ASAP7_75t_L", 1, "nand2"),
    ("NOR2x1_ASAP7_75t_L", 1, "nor2"),
    ("AO22x1_ASAP7_75t_L", 1, "ao22"),
    ("XOR2x2_ASAP7_75t_L", 1, "xor2"),
    ("MAJx2_ASAP7_75t_L", 1, "maj"),
    ("SDFHx1_ASAP7_75t_L", 2, "sdfh"),
    ("TIELOx1_ASAP7_75t_L", 1, "tielo"),
    ("TIEHIx1_ASAP7_75t_L", 1, "tiehi"),
]

MIXES = {"control": CONTROL_MIX, "datapath": DATAPATH_MIX}


def is_spare_name(name: str) -> bool:
    return name.startswith(PREFIX)


def is_control_register(name: str, unit: str) -> bool:
    return unit in CONTROL_UNITS and not CONTROL_PIPELINE.match(name)


def unit_class(unit: str) -> str:
    if unit in CONTROL_UNITS:
        return "control"
    if unit.startswith(TIGHT_UNITS):
        return "tight"
    return "datapath"


def function(master: str) -> str:
    """INVx1_ASAP7_75t_L -> INV, NOR2xp67_ASAP7_75t_L -> NOR2, SDFHx1_ASAP7_75t_L -> SDFH"""
    base = master.split("_ASAP7")[0]
    return re.sub(r"x(p?\d+)(f|DC)?$", "", base)


# The kinds of a mix that a change can take: every function but the ties, in any drive.
MIX_FUNCTIONS = {kind: sorted({function(master) for master, _, _ in mix if not master.startswith("TIE")})
                 for kind, mix in MIXES.items()}


def read_used(path) -> list[str]:
    """Instance names of the spares that a metal-only change has taken into use, one a line,
    each perhaps followed by the function that it serves."""
    names = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if len(words) > 2:
            raise LayoutError(f"{path}:{number}: an instance name and at most its function expected, not '{line.strip()}'")
        names.extend(word.replace("\\", "") for word in words[:1])
    if not names:
        raise LayoutError(f"{path}: names no cell")
    return names
