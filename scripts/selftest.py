"""Bad-input runs of the project's scripts: each case runs a script and checks its exit, closing line and cause."""
import os
import subprocess
import sys
from dataclasses import dataclass, field

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")


@dataclass
class Case:
    name: str
    arguments: list
    expected: int
    wanted: str
    # PATH for the run; None keeps the caller's
    path: str = None
    environment: dict = field(default_factory=dict)


def edited(path, *edits):
    """A case input's text with each (old, new) replaced; an edit that matches nothing stops the test."""
    with open(path) as file:
        text = file.read()
    for old, new in edits:
        if old not in text:
            raise SystemExit(f"the edit {old!r} matches nothing in {os.path.relpath(path, ROOT)}")
        text = text.replace(old, new)
    return text


def place(path, text):
    """Writes a case's input, or leaves it out when text is None."""
    os.makedirs(os.path.dirname(path), exist_ok=True)
    if text is not None:
        with open(path, "w") as file:
            file.write(text)
    elif os.path.exists(path):
        os.remove(path)
    return path


def stub(folder, tool, body):
    """A stand-in for a tool, first on PATH, that prints or does what a broken tool would."""
    os.makedirs(folder, exist_ok=True)
    path = os.path.join(folder, tool)
    with open(path, "w") as file:
        file.write("#!/bin/sh\n" + body + "\n")
    os.chmod(path, 0o755)
    return folder + os.pathsep + os.environ.get("PATH", "")


def broken(folder, tool, garbled):
    """PATHs on which the tool prints a garbled line, or crashes."""
    return (stub(os.path.join(folder, "garbled"), tool, f"echo '{garbled}'"),
            stub(os.path.join(folder, "crashing"), tool, "kill -SEGV $$"))


def run_cases(test, script, verdict, cases, timeout=900):
    """Runs every case; the test passes when each one ends as expected."""
    failed = 0
    for case in cases:
        environment = dict(os.environ, **case.environment)
        if case.path is not None:
            environment["PATH"] = case.path
        command = [sys.executable, script] + case.arguments
        try:
            result = subprocess.run(command, capture_output=True, text=True, env=environment, timeout=timeout)
            output, status = result.stdout, result.returncode
        except subprocess.TimeoutExpired:
            output, status = "", None
        lines = output.strip().splitlines()
        closing = lines[-1] if lines else ""
        good = (status == case.expected and case.wanted in output
                and closing.startswith(f"{verdict} {'PASS' if case.expected == 0 else 'FAIL'}"))
        print(f"{'ok  ' if good else 'MISS'} {case.name}: exit {status}, {closing}")
        if not good:
            failed += 1
            print(f"     wanted exit {case.expected} and {case.wanted!r}\n{output}"
                  f"{result.stderr if status is not None else 'the script itself timed out'}")
    passing = sum(case.expected == 0 for case in cases)
    if failed:
        print(f"{test}: FAIL, {failed} of {len(cases)} cases not as expected")
        return 1
    print(f"{test}: PASS, {passing} good run{'s pass' if passing > 1 else ' passes'} and all "
          f"{len(cases) - passing} bad inputs fail")
    return 0
