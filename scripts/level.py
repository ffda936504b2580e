"""Level that a check reads"""

import json
import os
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BASE = "topk"

# Name the level, as make passes it in LEVEL
NAME = os.environ.get("LEVEL") or BASE
if not re.fullmatch(r"\w+", NAME):
    sys.exit(f"level: LEVEL={NAME!r} is not a level name such as {BASE} or {BASE}_eco1")

BUILD = ROOT / "build" / NAME
SIGNOFF = ROOT / "build/signoff" / NAME
CONFIG = ROOT / "signoff" / f"{NAME}.toml"


def limits():
    """The locked limits that the level's configuration includes."""
    include = tomllib.loads(CONFIG.read_text()).get("include", [])
    found = [ROOT / path for path in ([include] if isinstance(include, str) else include) if path.endswith(".limits.toml")]
    if len(found) != 1:
        raise ValueError(f"{CONFIG} includes {len(found)} limits files")
    return found[0]


LIMITS = limits() if CONFIG.is_file() else ROOT / "signoff" / f"{NAME}.limits.toml"

# Mode files and the timing model's SDC of the level's speed grade
GRADE = "fast" if NAME.startswith(f"{BASE}_fast") else ""

# The levels of metal-only change 2 are fed from one bump array of both rails
BUMP_ARRAY = NAME.endswith("_eco2")
CONSTRAINTS = ROOT / "constraints" / GRADE if GRADE else ROOT / "constraints"
MODEL_SDC = BUILD / "views/model_sdc" / GRADE / "func.sdc" if GRADE else BUILD / "views/model_sdc/func.sdc"


def checks(check):
    """Output folder of a check, build/checks/CHECK for the base and build/checks/LEVEL/CHECK otherwise."""
    folder = ROOT / "build/checks"
    return folder / check if NAME == BASE else folder / NAME / check


def sources():
    """RTL files and register-file models of the level, as its sign-off configuration names them."""
    config = tomllib.loads(CONFIG.read_text())
    if "design" not in config:
        raise ValueError(f"{CONFIG} names no design file")
    design = json.loads((ROOT / config["design"]).read_text())
    rtl = [ROOT / path for path in design.get("files", [])]
    macros = sorted(ROOT / path for macro in config.get("macro", []) for path in macro.get("model", []))
    if not rtl or not macros:
        raise ValueError(f"{CONFIG} gives {len(rtl)} RTL files and {len(macros)} register-file models")
    missing = [str(path) for path in rtl + macros if not path.is_file()]
    if missing:
        raise FileNotFoundError(f"{len(missing)} sources of {NAME} do not exist, such as {missing[0]}")
    return rtl, macros
