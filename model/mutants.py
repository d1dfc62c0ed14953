# ----------------------------------------------------------------------------
# mutants.py   broken copies of the models, one rule each
# ----------------------------------------------------------------------------

import sys
from pathlib import Path

# name: (model, text in the model, replacement)
MUTANTS = {
    "messages_stale_by_pasid": (
        "messages",
        "  return soft.pasid = 0 | soft.pasid = USER;",
        "  return soft.pasid = USER;"),
    "messages_no_pending_cancel": (
        "messages",
        "  if fill_unit.phase = FILL_WRITE then\n    if inv_covers(fill_unit.pending.base",
        "  if false then\n    if inv_covers(fill_unit.pending.base"),
    "messages_keep_without_all": (
        "messages",
        "  return q = soft.pasid;",
        "  return q = soft.pasid & !(soft.keep & q = 0);"),
    "messages_keep_narrows_walks": (
        "messages",
        "  if soft.all then\n    return true;",
        "  if soft.all then\n    return !soft.keep;"),
    "messages_lowest_slot_answers": (
        "messages",
        "      if !found & i < arrival[p].count then\n"
        "        if waits_on(p, arrival[p].slot[i], fill_unit.walk) then\n"
        "          s := arrival[p].slot[i];",
        "      if !found then\n"
        "        if waits_on(p, i, fill_unit.walk) then\n"
        "          s := i;"),
    "messages_no_early_mark": (
        "messages",
        "        request[p][s].early := true;",
        "        request[p][s].early := false;"),
    "messages_no_retry": (
        "messages",
        "    request[p][s].state = REQ_MISSED\n    & (exists w",
        "    false & request[p][s].state = REQ_MISSED\n    & (exists w"),
    "pipeline_no_squash": (
        "pipeline",
        "    if fill_now & fill_write.target = TO_RANGE then\n      for p : Port do\n"
        "        for i : StageIx do\n          if (i = 1 | i = 2)",
        "    if false then\n      for p : Port do\n"
        "        for i : StageIx do\n          if (i = 1 | i = 2)"),
    "pipeline_words_not_drained": (
        "pipeline",
        "            if w < lane[p].words then lane[p].word[w].early := true; endif;",
        "            if w < lane[p].words then lane[p].word[w].early := false; endif;"),
    "pipeline_answer_any_slot": (
        "pipeline",
        "        if !hit_out[p]\n",
        "        if true\n"),
    "pipeline_write_keeps_ready": (
        "pipeline",
        "                     & !(clear_write.active & clear_write.age >= 2);",
        "                     ;"),
}

out = Path(sys.argv[1])
out.mkdir(parents=True, exist_ok=True)
for name, (model, old, new) in MUTANTS.items():
    text = Path("model", model + ".m").read_text()
    if text.count(old) != 1:
        sys.exit(f"{name}: text to replace not found once in {model}.m")
    (out / (name + ".m")).write_text(text.replace(old, new))
    print(name)
