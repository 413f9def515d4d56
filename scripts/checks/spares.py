"""Names and masters of the spare cells, which both levels carry for metal-only changes."""

import re

PREFIX = "spare_"

# kind: master
MASTERS = {
    "inv": "sg13g2_inv_1",
    "nand2": "sg13g2_nand2_1",
    "nor2": "sg13g2_nor2_1",
    "aoi21": "sg13g2_a21oi_1",
    "oai21": "sg13g2_o21ai_1",
    "mux2": "sg13g2_mux2_1",
    "xor2": "sg13g2_xor2_1",
    "buf": "sg13g2_buf_2",
    "dly": "sg13g2_dlygate4sd3_1",
    "dff": "sg13g2_sdfrbpq_1",
    "diode": "sg13g2_antennanp",
    "tielo": "sg13g2_tielo",
    "tiehi": "sg13g2_tiehi",
}
TIES = {"tielo": "low", "tiehi": "high"}


def parse(name, prefix=PREFIX):
    """(cluster, kind, number) of a spare's instance name, or None for a name outside the convention."""
    match = re.fullmatch(rf"{re.escape(prefix)}(c\d+)_([a-z0-9]+)_(\d+)", name)
    if match is None or match[2] not in MASTERS:
        return None
    return match[1], match[2], int(match[3])


def tie_net(name, prefix=PREFIX):
    """(cluster, level) of a spare tie net's name, or None."""
    match = re.fullmatch(rf"{re.escape(prefix)}(c\d+)_(low|high)_\d+", name)
    return (match[1], match[2]) if match else None
