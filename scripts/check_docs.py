#!/usr/bin/env python3
import argparse
import io
import sys
from pathlib import Path

try:
    from docutils import frontend, nodes, utils
    from docutils.parsers.rst import Parser, roles
except ImportError:
    print("FAIL docutils is not installed")
    sys.exit(2)


def documents(paths):
    found = []
    for path in map(Path, paths):
        if path.is_dir():
            found.extend(sorted(path.rglob("*.rst")))
        elif path.suffix == ".rst" and path.is_file():
            found.append(path)
        else:
            raise FileNotFoundError(f"{path} is neither a folder nor an .rst file")
    return found


def doc_role(names):
    # the documents are also read by Sphinx, whose :doc: role plain docutils lacks
    def role(name, rawtext, text, lineno, inliner, options=None, content=None):
        target = text.rsplit("<", 1)[-1].rstrip(">").strip()
        if Path(target).name not in names:
            message = inliner.reporter.error(f"no document named {target}", line=lineno)
            return [inliner.problematic(rawtext, rawtext, message)], [message]
        return [nodes.literal(rawtext, text)], []
    return role


def check(path, settings):
    problems = []
    document = utils.new_document(str(path), settings)
    document.reporter.attach_observer(problems.append)
    try:
        Parser().parse(path.read_text(encoding="utf-8"), document)
    except Exception as error:
        return [f"{path}: {type(error).__name__}: {error}"]
    return [
        f"{path}:{problem.get('line') or '?'}: {problem['type']} {' '.join(problem.children[0].astext().split())}"
        for problem in problems
        if problem["level"] >= settings.report_level
    ]


def main():
    parser = argparse.ArgumentParser(description="Parse reStructuredText documents; any warning fails.")
    parser.add_argument("paths", nargs="+", help="folders searched for .rst files, or .rst files")
    args = parser.parse_args()

    try:
        paths = documents(args.paths)
    except FileNotFoundError as error:
        print(f"FAIL {error}")
        return 2
    if not paths:
        print(f"FAIL no .rst file under {' '.join(args.paths)}")
        return 2

    # report warnings and above, and halt on none, so that every problem of a file is listed
    settings = frontend.get_default_settings(Parser)
    settings.report_level = 2
    settings.halt_level = 5
    settings.warning_stream = io.StringIO()
    settings.syntax_highlight = "none"
    roles.register_local_role("doc", doc_role({path.stem for path in paths}))

    failed = 0
    for path in paths:
        problems = check(path, settings)
        failed += bool(problems)
        for problem in problems:
            print(f"FAIL {problem}")
    if failed:
        print(f"{failed} of {len(paths)} documents failed")
        return 1
    print(f"PASS {len(paths)} documents parse without a warning")
    return 0


if __name__ == "__main__":
    sys.exit(main())
