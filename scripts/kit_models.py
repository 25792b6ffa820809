import os
import re

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
STDCELL = os.path.join(KIT, "sg13g2_stdcell")
LIBERTY = os.path.join(STDCELL, "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")


def storage_cells(liberty=LIBERTY):
    text = open(liberty).read()
    cells = set()
    heads = list(re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M))
    for number, head in enumerate(heads):
        end = heads[number + 1].start() if number + 1 < len(heads) else len(text)
        body = text[head.end():end]
        if "clock_gating_integrated_cell" in body:
            continue
        if re.search(r"^\s*(ff|latch)\s*\(", body, re.M):
            cells.add(head.group(1))
    return cells


def delayed_models(path, delay):
    # With zero delays, a flop behind more clock buffers than its neighbour
    # samples data that the neighbour has already changed in the same time
    # step. Every storage cell of the kit model gets a small delay on Q and Q_N.
    cells = storage_cells()
    text = open(os.path.join(STDCELL, "verilog", "sg13g2_stdcell.v")).read()
    patched = 0

    def patch(match):
        nonlocal patched
        if match.group(1) not in cells:
            return match.group(0)
        body, count = re.subn(r"\bbuf \((Q|Q_N), ", rf"buf #({delay}) (\1, ", match.group(0))
        patched += count > 0
        return body

    text = re.sub(r"^module (\w+)\b.*?^endmodule", patch, text, flags=re.M | re.S)
    with open(path, "w") as out:
        out.write(text)
    return patched
