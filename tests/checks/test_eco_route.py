"""Detailed routes after the route stage go through route_with_retries.

The finishing stage's detailed routes run on a routed database, where the
router can stop with DRT-1231 (a pin without an access point) on a net near
the change orders. route_with_retries (flow/scripts/finish.tcl) then takes
the wires off the nets around that pin and routes again. A bare
detailed_route in a change-order script ends the whole stage on that error
instead. This test reads every Tcl script of the flow, and the final
revision's flow patch, and fails on a detailed_route command anywhere but in
the route stage and in route_with_retries itself."""
import pathlib
import re

ROOT = pathlib.Path(__file__).resolve().parents[2]
# the route stage routes from global routes, where DRT-1231 is not retried
ROUTE_STAGE = "flow/scripts/route.tcl"
COMMAND = re.compile(r"(?:^|[\[{;])\s*detailed_route\b")


def bare_routes(name, text):
    """Lines of text that call detailed_route outside route_with_retries."""
    found = []
    inside = False
    depth = 0
    for number, line in enumerate(text.splitlines(), 1):
        code = "" if line.lstrip().startswith("#") else line
        if not inside and re.match(r"\s*proc\s+route_with_retries\b", code):
            inside, depth = True, 0
        if inside:
            depth += code.count("{") - code.count("}")
            if depth <= 0:
                inside = False
        elif COMMAND.search(code):
            found.append(f"{name}:{number}: {line.strip()}")
    return found


def patch_added_lines(text):
    """The added lines of a unified diff, by file: {name: text}."""
    files = {}
    name = None
    for line in text.splitlines():
        if line.startswith("+++ "):
            name = line[4:].split("\t")[0].removeprefix("b/")
            files[name] = []
        elif name and line.startswith("+"):
            files[name].append(line[1:])
    return {name: "\n".join(lines) for name, lines in files.items()}


def flow_sources():
    for path in sorted((ROOT / "flow").rglob("*.tcl")):
        name = path.relative_to(ROOT).as_posix()
        if name != ROUTE_STAGE:
            yield name, path.read_text()
    for path in sorted((ROOT / "eco").rglob("*.tcl")):
        yield path.relative_to(ROOT).as_posix(), path.read_text()
    for path in sorted((ROOT / "eco").rglob("*.patch")):
        for name, text in patch_added_lines(path.read_text()).items():
            if name.endswith(".tcl") and name != ROUTE_STAGE:
                yield f"{path.relative_to(ROOT).as_posix()} ({name})", text


def test_change_order_routes_are_retried():
    found = []
    for name, text in flow_sources():
        found += bare_routes(name, text)
    assert not found, "detailed_route outside route_with_retries:\n" + "\n".join(found)


def test_retry_procedure_exists():
    text = (ROOT / "flow/scripts/finish.tcl").read_text()
    assert re.search(r"^proc route_with_retries \{drc\}", text, re.M)
    assert not bare_routes("finish.tcl", text)


def test_bare_route_is_found():
    bad = """source flow/scripts/finish.tcl
place_changed $snapshot
global_route -end_incremental
detailed_route -output_drc $out/eco.drc.rpt -verbose 1
"""
    assert bare_routes("eco.tcl", bad) == ["eco.tcl:4: detailed_route -output_drc $out/eco.drc.rpt -verbose 1"]
    assert bare_routes("eco.tcl", "if {$x} { detailed_route }\n")
    assert not bare_routes("eco.tcl", "catch {report_wire_length -net $n -detailed_route}\n")
    assert not bare_routes("eco.tcl", "# detailed_route here\nroute_with_retries $drc\n")
