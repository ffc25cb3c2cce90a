import os
import re
import shutil
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"


class CheckError(Exception):
    pass


def fail(message):
    raise CheckError(message)


def need_files(*paths):
    for path in paths:
        if not path or not Path(path).is_file():
            fail(f"missing file {path}")


def run_tool(command, log, timeout, env=None, cwd=ROOT):
    if shutil.which(command[0]) is None:
        fail(f"{command[0]} is not installed")
    Path(log).parent.mkdir(parents=True, exist_ok=True)
    environment = dict(os.environ, **(env or {}))
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, env=environment,
                                    cwd=cwd, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} timed out after {timeout} s, see {log}")
    text = Path(log).read_text(errors="replace")
    if result.returncode:
        lines = [line for line in text.splitlines() if re.search(r"error", line, re.I)] or text.splitlines()
        tail = "\n".join(lines[-8:])
        fail(f"{command[0]} exited with {result.returncode}, see {log}:\n{tail}")
    errors = re.findall(r"^(?:\[ERROR.*|Error:.*|ERROR:.*)$", text, re.M)
    if errors:
        fail(f"{command[0]} reported errors, see {log}: {errors[0]}")
    return text


def openroad(script, log, timeout, env):
    return run_tool(["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit", str(script)], log, timeout,
                    {name: str(value) for name, value in env.items()})


def read_facts(path, fields, required=()):
    # fields: key -> number of words after it, or None for any number
    need_files(path)
    facts = defaultdict(list)
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        key = words[0]
        if key not in fields or (fields[key] is not None and len(words) - 1 != fields[key]):
            fail(f"{path}:{number}: unparsed line: {line}")
        facts[key].append(words[1:])
    if "end" not in facts:
        fail(f"{path}: ends early, the tool stopped before its last section")
    for key in required:
        if not facts[key]:
            fail(f"{path}: no '{key}' section")
    return facts


class Report:
    def __init__(self, name, path):
        self.name = name
        self.path = Path(path)
        self.lines = []
        self.failures = 0

    def note(self, text):
        self.lines.append(f"note: {text}")

    def line(self, text):
        self.lines.append(text)

    def judge(self, item, ok, text):
        self.lines.append(f"{'pass' if ok else 'FAIL'}  {item}: {text}")
        if not ok:
            self.failures += 1

    def finish(self):
        verdict = f"{self.name}: {'PASS' if not self.failures else f'FAIL ({self.failures} items)'}"
        self.path.parent.mkdir(parents=True, exist_ok=True)
        self.path.write_text("\n".join(self.lines + [verdict]) + "\n")
        print("\n".join(self.lines + [verdict]))
        return 1 if self.failures else 0


def main(name, body):
    try:
        sys.exit(body())
    except CheckError as error:
        print(f"{name}: FAIL: {error}")
        sys.exit(1)
