"""Shared steps of the project's own sign-off scripts: tools with time-outs, strict output, port lists, netlists."""
import json
import os
import re
import signal
import subprocess

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


class CheckError(Exception):
    """A check that can't run: the script reports it and fails."""


def run(command, log, timeout, cwd=ROOT):
    """Run a tool with its output in log; any exit but 0, or the time-out, is an error."""
    os.makedirs(os.path.dirname(log), exist_ok=True)
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{os.path.basename(command[0])} timed out after {timeout} s (log {relative(log)})")
        except FileNotFoundError:
            raise CheckError(f"{command[0]} is not installed")
    if result.returncode != 0:
        tail = "".join(open(log, errors="replace").readlines()[-15:])
        raise CheckError(f"{ended(command[0], result.returncode)} (log {relative(log)})\n{tail}")
    return open(log, errors="replace").read()


def ended(tool, status):
    """How a tool ended, by exit status or by the signal that killed it."""
    tool = os.path.basename(tool)
    if status < 0:
        try:
            name = signal.Signals(-status).name
        except ValueError:
            name = f"signal {-status}"
        return f"{tool} crashed ({name})"
    return f"{tool} exited with {status}"


def load_json(path, what):
    need_file(path, what)
    try:
        with open(path) as file:
            return json.load(file)
    except (json.JSONDecodeError, UnicodeDecodeError) as error:
        raise CheckError(f"can't read {relative(path)}: {error}")


# Icarus's own line at $finish; every other line of a bench's output is one of its markers.
FINISH = re.compile(r"^\S+:\d+: \$finish called at \d+ \(\w+\)$")


def marker_lines(output, markers, log):
    """{marker: [match groups]} of a simulation's output; a marker line of the wrong form or any stray line fails."""
    found = {name: [] for name in markers}
    for number, line in enumerate(output.splitlines(), 1):
        if not line.strip() or FINISH.match(line):
            continue
        name = next((name for name in markers if line.startswith(name)), None)
        if name is None:
            raise CheckError(f"unexpected line {number} of {relative(log)}: {line[:200]}")
        match = re.fullmatch(markers[name], line)
        if not match:
            raise CheckError(f"unparsed line {number} of {relative(log)}: {line[:200]}")
        found[name].append(match.groups())
    return found


def guarded(main, verdict, script):
    """main's exit status; a crash of the script itself ends in FAIL with its cause."""
    try:
        return main()
    except Exception as error:
        print(f"{script}: crashed: {type(error).__name__}: {error}")
        print(f"{verdict} FAIL: the script crashed ({type(error).__name__}: {error})")
        return 1


def table(rows):
    """Rows of values as columns padded to their widest entry."""
    widths = [max(len(str(row[column])) for row in rows) for column in range(len(rows[0]))]
    return "\n".join(" ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip()
                     for row in rows)


def write_report(work, text):
    """Prints the result table and keeps it as report.txt in the build folder."""
    with open(os.path.join(work, "report.txt"), "w") as file:
        file.write(text)
    print(text, end="")


def relative(path):
    path = os.path.abspath(path)
    return os.path.relpath(path, ROOT) if path.startswith(ROOT) else path


def need_file(path, what):
    if not path or not os.path.isfile(path):
        raise CheckError(f"no {what} at {relative(path) if path else path}")
    return path


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


PORT = re.compile(r"\b(input|output|inout)\b\s*(?:(?:logic|wire|reg|bit)\b\s*)?(?:signed\b\s*)?"
                  r"(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*"
                  r"([A-Za-z_][\w$]*(?:\s*,\s*(?!(?:input|output|inout)\b)[A-Za-z_][\w$]*)*)")


def ports(files, module):
    """{name: (direction, msb, lsb)} of a module, msb None for a scalar; ANSI and netlist headers."""
    for path in files:
        text = strip_comments(open(path, errors="replace").read())
        match = re.search(rf"^\s*module\s+{re.escape(module)}\b(.*?)\bendmodule\b", text, re.S | re.M)
        if not match:
            continue
        body = match.group(1)
        found = {}
        for direction, msb, lsb, names in PORT.findall(body):
            for name in re.split(r"\s*,\s*", names.strip()):
                found[name] = (direction, int(msb) if msb else None, int(lsb) if lsb else None)
        if not found:
            raise CheckError(f"module {module} in {relative(path)} has no ports that could be read")
        return found
    raise CheckError(f"module {module} is in none of {', '.join(relative(path) for path in files)}")


def write_netlist(odb, netlist, log, timeout):
    """The database's netlist, as OpenROAD writes it."""
    need_file(odb, "database")
    os.makedirs(os.path.dirname(netlist), exist_ok=True)
    script = os.path.join(os.path.dirname(netlist), os.path.basename(netlist) + ".tcl")
    with open(script, "w") as file:
        file.write(f"read_db {{{os.path.abspath(odb)}}}\nwrite_verilog {{{os.path.abspath(netlist)}}}\n")
    run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", script], log, timeout)
    need_file(netlist, "netlist written by OpenROAD")
    return netlist


def signal_bit(name):
    """'scan_in[3]' to ('scan_in', 3); a scalar port gives index None."""
    match = re.fullmatch(r"([A-Za-z_][\w$]*)(?:\[(\d+)\])?", name.strip())
    if not match:
        raise CheckError(f"can't read the port name {name!r}")
    return match.group(1), (int(match.group(2)) if match.group(2) is not None else None)
