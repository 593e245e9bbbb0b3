# Deliberate test damage of the top's IR report: the ground rail's spine line is lost.
/^VSS spine /d
