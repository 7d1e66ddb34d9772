#!/usr/bin/env python3
"""Parse a STIL file with the Semi-ATE STIL parser, syntax and semantics."""

import sys

from Semi_ATE.STIL.parsers.STILParser import STILParser


def main():
    if len(sys.argv) != 2:
        print("usage: stil_syntax.py FILE")
        return 2
    parser = STILParser(sys.argv[1])
    tree = parser.parse_syntax()
    if tree is None or parser.err_line != -1:
        print(f"stil_syntax: FAIL {sys.argv[1]}: syntax error at line {parser.err_line}: {parser.err_msg}")
        return 1
    parser.parse_semantic()
    if parser.err_line != -1 or parser.err_msg:
        print(f"stil_syntax: FAIL {sys.argv[1]}: semantic error at line {parser.err_line}: {parser.err_msg}")
        return 1
    print(f"stil_syntax: PASS {sys.argv[1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
