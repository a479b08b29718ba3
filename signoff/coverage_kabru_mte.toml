[[coverage.exclude]]
module = "kabru_response_order"
text = ["default:"]
reason = "the response engine's state takes only the six codes that it resets to and assigns, so the default arms of its output decode and of its next-state case are never reached"

[[coverage.exclude]]
module = "kabru_meta_cache"
text = ["if (fsm_access_ok)"]
reason = "a write-back starts only after cycles 3 and 4 hold no lookup and no lane result, and lookups and result injection stay closed until it ends, so no row write can meet the read of its second beat"
