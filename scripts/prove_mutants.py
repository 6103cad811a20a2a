#!/usr/bin/env python3
# ============================================================================
# prove_mutants.py  Equivalence proofs of mutants that no test sees
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PROOFS = os.path.join(ROOT, "tests", "proofs")
TIME_LIMIT_S = 900

# ----------------------------------------------------------------------------
# Mutants of the tile, as edits of rtl/puppi_tile.sv
# ----------------------------------------------------------------------------
# Numbers and changes are those of release 1.0's draw. Survivors 7 and 23
# keep their numbers in the draw of the gated pair unit. Each edit touches
# one generate slot, as the check's mutant touches one cell.

WRITE_WORD0 = "assign write_word0 = chg_we[0] && chg_slot0 == 3'(slot);"
WRITE_WORD1 = "assign write_word1 = chg_we[1] && chg_slot1 == 3'(slot);"
LOAD_WORD   = "assign load_word   = write_word1 ? chg_data1 : chg_data0;"

TILE_MUTANTS = {
    7: ("chg_data1[26] stuck at 1 in store_slot[0].load_word", LOAD_WORD,
        "assign load_word   = write_word1 ? (slot == 0 ? chg_data1 | 35'(1) << 26 : chg_data1) : chg_data0;"),
    23: ("chg_we[1] stuck at 0 in store_slot[4].write_word1", WRITE_WORD1,
         "assign write_word1 = (slot == 4 ? 1'b0 : chg_we[1]) && chg_slot1 == 3'(slot);"),
    98: ("'chg_slot1 == 3'(slot)' stuck at 0 in store_slot[4].write_word1", WRITE_WORD1,
         "assign write_word1 = chg_we[1] && (slot == 4 ? 1'b0 : chg_slot1 == 3'(slot));"),
    102: ("chg_we[1] inverted in store_slot[4].write_word1", WRITE_WORD1,
          "assign write_word1 = (slot == 4 ? !chg_we[1] : chg_we[1]) && chg_slot1 == 3'(slot);"),
    108: ("bit 0 of the constant inverted in store_slot[1].write_word0", WRITE_WORD0,
          "assign write_word0 = chg_we[0] && chg_slot0 == (slot == 1 ? 3'd0 : 3'(slot));"),
}

TILE_SOURCES = ["rtl/clock_gate.sv", "rtl/range_log2.sv", "rtl/pair_unit.sv"]

# ----------------------------------------------------------------------------
# Mutant of the top, as an edit of rtl/neutral_feeder.sv
# ----------------------------------------------------------------------------
# Survivor 10 of the CI draw is survivor 9 of release 1.0's draw. The edited
# copy is renamed, so that idle_status.sv holds both feeders.

IDLE_MUTANT = (10, "'~charged_busy' stuck at 1 in u_neutral_feeder.stat_idle",
               "writer_stopped & ~active & ~charged_busy & (neu_bank_full",
               "writer_stopped & ~active & 1'b1 & (neu_bank_full")

FEEDER_MODULE = "module neutral_feeder ("
MUTANT_MODULE = "module neutral_feeder_mutant ("

IDLE_SOURCES = ["rtl/clock_gate.sv", "rtl/range_log2.sv", "rtl/input_writer.sv",
                "rtl/charged_feeder.sv", "rtl/neutral_feeder.sv"]


class ProofError(Exception):
    pass


def mutant_source(number, out):
    _, original, replacement = TILE_MUTANTS[number]
    with open(os.path.join(ROOT, "rtl", "puppi_tile.sv")) as source:
        text = source.read()
    if text.count(original) != 1:
        raise ProofError(f"mutant {number}: the line to change is not found once in rtl/puppi_tile.sv")
    path = os.path.join(out, "puppi_tile.sv")
    with open(path, "w") as mutant:
        mutant.write(text.replace(original, replacement))
    return path


def feeder_mutant_source(out):
    _, _, original, replacement = IDLE_MUTANT
    with open(os.path.join(ROOT, "rtl", "neutral_feeder.sv")) as source:
        text = source.read()
    for line in (FEEDER_MODULE, original):
        if text.count(line) != 1:
            raise ProofError(f"'{line}' is not found once in rtl/neutral_feeder.sv")
    path = os.path.join(out, "neutral_feeder_mutant.sv")
    with open(path, "w") as mutant:
        mutant.write(text.replace(FEEDER_MODULE, MUTANT_MODULE).replace(original, replacement))
    return path


def read_design(name, tile_source):
    files = " ".join([os.path.join(PROOFS, "store_bus.sv"), os.path.join(PROOFS, "icg_gate.v")]
                     + [os.path.join(ROOT, f) for f in TILE_SOURCES] + [tile_source])
    return "\n".join([
        f"read_slang --top store_bus {files}",
        "hierarchy -top store_bus",
        "proc",
        "flatten",
        "opt_clean",
        f"rename store_bus {name}",
        f"design -stash {name}",
    ])


def run_logged(command, log_path, cwd):
    start = time.monotonic()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=cwd, timeout=TIME_LIMIT_S)
        except FileNotFoundError:
            raise ProofError(f"{command[0]} is not installed")
        except subprocess.TimeoutExpired:
            raise ProofError(f"{' '.join(command[:2])} ran past {TIME_LIMIT_S} s, so the proof is undecided")
    return result.returncode, time.monotonic() - start


# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------

def prove_tile_mutant(number, out):
    # Every matched signal of the two tiles, registers and outputs among
    # them, is proved equal; the write decode of the store is left unmatched
    folder = os.path.join(out, f"tile_{number}")
    os.makedirs(folder, exist_ok=True)
    source = mutant_source(number, folder)
    script = os.path.join(folder, "equiv.ys")
    with open(script, "w") as ys:
        ys.write("\n".join([
            read_design("gold", os.path.join(ROOT, "rtl", "puppi_tile.sv")),
            read_design("gate", source),
            "design -copy-from gold -as gold gold",
            "design -copy-from gate -as gate gate",
            f"equiv_make -blacklist {os.path.join(PROOFS, 'store_unmatched.txt')} gold gate equiv",
            "hierarchy -top equiv",
            "equiv_simple",
            "equiv_induct",
            "equiv_status -assert",
            "",
        ]))
    log_path = os.path.join(folder, "equiv.log")
    status, seconds = run_logged(["yosys", "-q", "-l", log_path, script], os.path.join(folder, "yosys.out"), ROOT)
    with open(log_path) as log:
        text = log.read()
    found = re.search(r"Of those cells (\d+) are proven and (\d+) are unproven", text)
    if status != 0 or not found or int(found.group(1)) == 0 or int(found.group(2)) != 0:
        summary = found.group(0) if found else "no equiv_status summary"
        raise ProofError(f"tile mutant {number}: not proved ({summary}); see {log_path}")
    return f"{found.group(1)} matched signals proved", seconds


def prove_load_bus(out):
    folder = os.path.join(out, "load_bus")
    status, seconds = run_logged(["sby", "-f", "-d", folder, os.path.join(PROOFS, "load_bus.sby")],
                                 os.path.join(out, "load_bus.out"), PROOFS)
    status_path = os.path.join(folder, "status")
    verdict = open(status_path).read().split()[0] if os.path.exists(status_path) else "none"
    if status != 0 or verdict != "PASS":
        raise ProofError(f"load bus rules: sby ends with {verdict}; see {os.path.join(out, 'load_bus.out')}")
    return "sby PASS", seconds


def prove_top_mutant(out):
    # The input writer's own protocol checks are left out, so that only the
    # miter and its helper invariants are proved. The miter must be found
    # by name, so that a proof with no miter fails.
    number = IDLE_MUTANT[0]
    folder = os.path.join(out, f"top_{number}")
    os.makedirs(folder, exist_ok=True)
    mutant = feeder_mutant_source(folder)
    files = ([os.path.join(PROOFS, "idle_status.sv"), os.path.join(PROOFS, "icg_latch.v")]
             + [os.path.join(ROOT, f) for f in IDLE_SOURCES] + [mutant])
    names = " ".join(os.path.basename(f) for f in files)
    script = os.path.join(folder, "idle_status.sby")
    with open(script, "w") as sby:
        sby.write("\n".join([
            "[options]",
            "mode prove",
            "multiclock on",
            "",
            "[engines]",
            "abc pdr",
            "",
            "[script]",
            f"read_slang --top idle_status --ignore-timing {names}",
            "hierarchy -check -top idle_status",
            "chformal -remove t:$check a:src=*input_writer.sv* %i",
            "prep -top idle_status",
            "select -assert-count 1 idle_status/miter_idle",
            "",
            "[files]",
        ] + files + [""]))
    work = os.path.join(folder, "sby")
    output = os.path.join(folder, "sby.out")
    status, seconds = run_logged(["sby", "-f", "-d", work, script], output, folder)
    status_path = os.path.join(work, "status")
    verdict = open(status_path).read().split()[0] if os.path.exists(status_path) else "none"
    if status != 0 or verdict != "PASS":
        raise ProofError(f"sby ends with {verdict}; see {output}")
    return "sby PASS", seconds


def main():
    parser = argparse.ArgumentParser(description="Prove mutants equivalent to the design")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "proofs"))
    parser.add_argument("--mutant", type=int, action="append", help="tile mutant to prove (default: all)")
    arguments = parser.parse_args()
    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)

    proofs = [(f"tile mutant {n}", lambda n=n: prove_tile_mutant(n, out))
              for n in (arguments.mutant or sorted(TILE_MUTANTS))]
    if not arguments.mutant:
        proofs.append((f"top mutant {IDLE_MUTANT[0]}", lambda: prove_top_mutant(out)))
        proofs.append(("load bus rules of the top", lambda: prove_load_bus(out)))

    failures = 0
    for name, proof in proofs:
        try:
            detail, seconds = proof()
            print(f"PROVED {name}: {detail}, {seconds:.0f} s")
        except ProofError as error:
            failures += 1
            print(f"FAIL {name}: {error}")
    print(f"FIGURE mutant_proofs_failed {failures}")
    print("prove-mutants PASS" if failures == 0 else "prove-mutants FAIL")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
