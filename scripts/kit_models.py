import os
import re
from pathlib import Path

FLAVOURS = ("R", "L", "SL")
MODEL_FILES = (
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
)
MODULE = re.compile(r"^module\s+(\w+).*?^endmodule", re.S | re.M)
FLOP = re.compile(r"^(SDF|DFF)")
QUIET = ("sorry: ifnone with an edge-sensitive path", "sorry: constant selects in always_* processes")


class ModelError(Exception):
    pass


def stdcell_dir():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise ModelError("FLOW_HOME is not set")
    folder = Path(flow_home) / "platforms/asap7/verilog/stdcell"
    for name in MODEL_FILES:
        if not (folder / name).is_file():
            raise ModelError(f"missing kit model {folder / name}")
    return folder


def write_models(target):
    folder = stdcell_dir()
    shared = []
    flavoured = []
    for name in MODEL_FILES:
        text = (folder / name).read_text()
        modules = list(MODULE.finditer(text))
        if not modules:
            raise ModelError(f"no module in {folder / name}")
        rest = MODULE.sub("", text)
        shared.append(rest)
        for match in modules:
            body = match.group(0)
            # flop outputs get 10 ps, so that data launched on an edge never overtakes that
            # edge on a deeper branch of the clock tree in a simulation without delays
            if FLOP.match(match.group(1)):
                body = re.sub(r"\bbuf \((QN?),", r"buf #(0.01) (\1,", body)
            flavoured.append("`timescale 1ns/10ps\n" + body)
    lines = ["`timescale 1ns/10ps"] + shared
    for flavour in FLAVOURS:
        for body in flavoured:
            lines.append(body.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}"))
    Path(target).write_text("\n".join(lines) + "\n")
    return target


def output_pins(paths):
    outputs = {}
    for path in paths:
        text = Path(path).read_text()
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            names = set()
            for declaration in re.finditer(r"\boutput\b(.*?)(?=[;)]|\binput\b|\boutput\b|\binout\b)", match.group(2), re.S):
                words = re.sub(r"\[[^\]]*\]", " ", declaration.group(1))
                for word in re.split(r"[\s,]+", words):
                    if word and word not in ("reg", "wire", "logic", "signed"):
                        names.add(word)
            outputs[match.group(1)] = names
    return outputs
