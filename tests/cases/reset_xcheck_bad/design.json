{
  "top": "cqm",
  "files": ["tests/cases/reset_xcheck_bad/cqm.sv"],
  "inc": [],
  "macros": []
}
