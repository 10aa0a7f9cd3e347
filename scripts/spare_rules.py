"""The spare-cell clusters of release 1.2: their names, mixes and reach."""

from __future__ import annotations

import re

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
