#include <math.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>
#include <vpi_user.h>

#define GROUPS 8

enum item_kind { VALUE, MEMORY_SINGLE_PORT, MEMORY_TWO_PORT };

struct item {
  enum item_kind kind;
  char *name;
  vpiHandle value;
  vpiHandle enable;
  vpiHandle write;
  vpiHandle read;
  vpiHandle address;
  vpiHandle write_address;
  vpiHandle data;
  vpiHandle mask;
  int unknown;
};

struct group {
  struct item *items;
  int count;
  int capacity;
  int reported;
  int failed;
  int quiet;
};

static struct group groups[GROUPS];
static int report_limit = 20;

static void add_item(struct group *group, struct item item) {
  if (group->count == group->capacity) {
    group->capacity = group->capacity ? 2 * group->capacity : 1024;
    group->items = realloc(group->items, group->capacity * sizeof(struct item));
  }
  group->items[group->count++] = item;
}

static int unknown_value(vpiHandle handle) {
  s_vpi_value value;
  int size;
  int words;
  value.format = vpiVectorVal;
  vpi_get_value(handle, &value);
  size = vpi_get(vpiSize, handle);
  words = (size + 31) / 32;
  for (int i = 0; i < words; i++) {
    unsigned int bits = value.value.vector[i].bval;
    if (i == words - 1 && size % 32)
      bits &= (1u << (size % 32)) - 1;
    if (bits)
      return 1;
  }
  return 0;
}

static int high_value(vpiHandle handle) {
  s_vpi_value value;
  value.format = vpiScalarVal;
  vpi_get_value(handle, &value);
  return value.value.scalar == vpi1;
}

// Instance names of a netlist hold dots and brackets, which a search by full name would
// split, so objects are found by their own name within their scope.
static vpiHandle find_in_scope(vpiHandle scope, const char *name) {
  static const int types[] = {vpiNet, vpiReg};
  for (int t = 0; t < 2; t++) {
    vpiHandle iterator = vpi_iterate(types[t], scope);
    vpiHandle handle;
    while (iterator && (handle = vpi_scan(iterator))) {
      if (strcmp(vpi_get_str(vpiName, handle), name) == 0) {
        vpi_free_object(iterator);
        return handle;
      }
    }
  }
  return NULL;
}

static struct item new_item(enum item_kind kind, vpiHandle handle) {
  struct item item;
  memset(&item, 0, sizeof item);
  item.kind = kind;
  item.name = strdup(vpi_get_str(vpiFullName, handle));
  item.value = handle;
  return item;
}

// The memory arrays of the macro models are not state that the check covers, because
// unwritten words stay unknown by design; their inputs are checked instead.
static void add_memory(struct group *group, vpiHandle scope, const char *definition) {
  struct item item = new_item(strcmp(definition, "fakeram7_256x34") == 0 ? MEMORY_SINGLE_PORT : MEMORY_TWO_PORT, scope);
  if (item.kind == MEMORY_SINGLE_PORT) {
    item.enable = find_in_scope(scope, "ce_in");
    item.write = find_in_scope(scope, "we_in");
    item.address = find_in_scope(scope, "addr_in");
    item.data = find_in_scope(scope, "wd_in");
  } else {
    item.write = find_in_scope(scope, "wen_in");
    item.read = find_in_scope(scope, "ren_in");
    item.address = find_in_scope(scope, "raddr_in");
    item.write_address = find_in_scope(scope, "waddr_in");
    item.data = find_in_scope(scope, "wdata_in");
    item.mask = find_in_scope(scope, "wmask_in");
    item.enable = item.read;
  }
  if (!item.enable || !item.write || !item.address || !item.data ||
      (item.kind == MEMORY_TWO_PORT && (!item.write_address || !item.mask))) {
    vpi_printf("unknown_scan: missing ports on %s\n", item.name);
    group->failed = 1;
    return;
  }
  add_item(group, item);
}

static void collect(struct group *group, vpiHandle scope, const char *skip) {
  vpiHandle iterator;
  vpiHandle handle;
  char definition_name[1024];
  const char *definition = NULL;

  // vpi_get_str answers in a buffer that the next call overwrites
  if (vpi_get_str(vpiDefName, scope)) {
    snprintf(definition_name, sizeof definition_name, "%s", vpi_get_str(vpiDefName, scope));
    definition = definition_name;
  }

  // a kit cell counts by its register output alone
  if (definition && strstr(definition, "_ASAP7_75t_")) {
    if (strncmp(definition, "DFF", 3) && strncmp(definition, "SDF", 3) &&
        strncmp(definition, "DHL", 3) && strncmp(definition, "DLL", 3))
      return;
    handle = find_in_scope(scope, "QN");
    if (!handle)
      handle = find_in_scope(scope, "Q");
    if (handle)
      add_item(group, new_item(VALUE, handle));
    else {
      vpi_printf("unknown_scan: no output on %s\n", vpi_get_str(vpiFullName, scope));
      group->failed = 1;
    }
    return;
  }
  if (definition && (strcmp(definition, "fakeram7_256x34") == 0 || strcmp(definition, "fakeregfile_128x64") == 0))
    add_memory(group, scope, definition);

  iterator = vpi_iterate(vpiReg, scope);
  while (iterator && (handle = vpi_scan(iterator)))
    add_item(group, new_item(VALUE, handle));

  // register arrays word by word, except the macro models' storage
  if (!definition || (strcmp(definition, "fakeram7_256x34") && strcmp(definition, "fakeregfile_128x64"))) {
    iterator = vpi_iterate(vpiMemory, scope);
    while (iterator && (handle = vpi_scan(iterator))) {
      vpiHandle words = vpi_iterate(vpiMemoryWord, handle);
      vpiHandle word;
      while (words && (word = vpi_scan(words)))
        add_item(group, new_item(VALUE, word));
    }
  }

  iterator = vpi_iterate(vpiInternalScope, scope);
  while (iterator && (handle = vpi_scan(iterator))) {
    int type = vpi_get(vpiType, handle);
    if (type == vpiFunction || type == vpiTask)
      continue;
    if (type == vpiModule && skip && strcmp(vpi_get_str(vpiName, handle), skip) == 0)
      continue;
    collect(group, handle, skip);
  }
}

static int integer_argument(vpiHandle arguments) {
  s_vpi_value value;
  vpiHandle argument = vpi_scan(arguments);
  value.format = vpiIntVal;
  vpi_get_value(argument, &value);
  return value.value.integer;
}

static int group_argument(vpiHandle arguments) {
  int number = integer_argument(arguments);
  if (number < 0 || number >= GROUPS) {
    vpi_printf("unknown_scan: no group %d\n", number);
    vpi_control(vpiFinish, 1);
    return 0;
  }
  return number;
}

static char *string_argument(vpiHandle arguments) {
  s_vpi_value value;
  vpiHandle argument = vpi_scan(arguments);
  if (!argument)
    return NULL;
  value.format = vpiStringVal;
  vpi_get_value(argument, &value);
  return strdup(value.value.str);
}

// $unknown_scope(group, scope, skipped instance)
static PLI_INT32 scope_call(PLI_BYTE8 *unused) {
  vpiHandle arguments = vpi_iterate(vpiArgument, vpi_handle(vpiSysTfCall, NULL));
  int number = group_argument(arguments);
  char *path = string_argument(arguments);
  char *skip = string_argument(arguments);
  vpiHandle scope = vpi_handle_by_name(path, NULL);
  (void)unused;
  if (!scope) {
    vpi_printf("unknown_scan: no scope %s\n", path);
    groups[number].failed = 1;
    return 0;
  }
  collect(&groups[number], scope, skip && skip[0] ? skip : NULL);
  return 0;
}

struct wanted {
  char *scope;
  char *name;
  char *base;
  int index;
  vpiHandle handle;
};

static int compare_wanted(const void *left, const void *right) {
  const struct wanted *a = left;
  const struct wanted *b = right;
  int order = strcmp(a->scope, b->scope);
  return order ? order : strcmp(a->name, b->name);
}

static struct wanted *lookup(struct wanted *list, int count, const char *scope, const char *name) {
  struct wanted key;
  key.scope = (char *)scope;
  key.name = (char *)name;
  return bsearch(&key, list, count, sizeof *list, compare_wanted);
}

// One pass over each scope resolves every name in it. A bit of a vector is named
// NAME[INDEX], and an escaped name of that form wins over the vector.
static void resolve(struct wanted *list, int count, int first, int last) {
  static const int types[] = {vpiNet, vpiReg};
  vpiHandle scope = vpi_handle_by_name(list[first].scope, NULL);
  if (!scope)
    return;
  for (int t = 0; t < 2; t++) {
    vpiHandle iterator = vpi_iterate(types[t], scope);
    vpiHandle handle;
    while (iterator && (handle = vpi_scan(iterator))) {
      const char *name = vpi_get_str(vpiName, handle);
      struct wanted *exact = lookup(list + first, last - first, list[first].scope, name);
      if (exact)
        exact->handle = handle;
      for (int i = first; i < last; i++)
        if (!list[i].handle && list[i].base && strcmp(list[i].base, name) == 0)
          list[i].handle = vpi_handle_by_index(handle, list[i].index);
    }
  }
  (void)count;
}

// $unknown_names(group, file), a scope and an object name a line
static PLI_INT32 names_call(PLI_BYTE8 *unused) {
  vpiHandle arguments = vpi_iterate(vpiArgument, vpi_handle(vpiSysTfCall, NULL));
  int number = group_argument(arguments);
  char *path = string_argument(arguments);
  char line[4096];
  struct wanted *list = NULL;
  int count = 0;
  int capacity = 0;
  FILE *file = fopen(path, "r");
  (void)unused;
  if (!file) {
    vpi_printf("unknown_scan: cannot read %s\n", path);
    groups[number].failed = 1;
    return 0;
  }
  while (fgets(line, sizeof line, file)) {
    char *name;
    char *bracket;
    line[strcspn(line, "\n")] = 0;
    name = strchr(line, ' ');
    if (!name)
      continue;
    *name++ = 0;
    if (count == capacity) {
      capacity = capacity ? 2 * capacity : 256;
      list = realloc(list, capacity * sizeof *list);
    }
    memset(&list[count], 0, sizeof *list);
    list[count].scope = strdup(line);
    list[count].name = strdup(name);
    bracket = strrchr(name, '[');
    if (bracket && name[strlen(name) - 1] == ']') {
      list[count].base = strndup(name, bracket - name);
      list[count].index = atoi(bracket + 1);
    }
    count++;
  }
  fclose(file);

  qsort(list, count, sizeof *list, compare_wanted);
  for (int first = 0; first < count;) {
    int last = first;
    while (last < count && strcmp(list[last].scope, list[first].scope) == 0)
      last++;
    resolve(list, count, first, last);
    first = last;
  }
  for (int i = 0; i < count; i++) {
    if (!list[i].handle) {
      vpi_printf("unknown_scan: no object %s in %s\n", list[i].name, list[i].scope);
      groups[number].failed = 1;
      continue;
    }
    add_item(&groups[number], new_item(VALUE, list[i].handle));
  }
  return 0;
}

static int unknown_item(struct item *item) {
  switch (item->kind) {
  case MEMORY_SINGLE_PORT:
    if (unknown_value(item->enable) || unknown_value(item->write))
      return 1;
    if (!high_value(item->enable))
      return 0;
    if (unknown_value(item->address))
      return 1;
    return high_value(item->write) && unknown_value(item->data);
  case MEMORY_TWO_PORT:
    if (unknown_value(item->write) || unknown_value(item->read))
      return 1;
    if (high_value(item->read) && unknown_value(item->address))
      return 1;
    return high_value(item->write) &&
           (unknown_value(item->write_address) || unknown_value(item->data) || unknown_value(item->mask));
  default:
    return unknown_value(item->value);
  }
}

// $unknown_count(group) gives the number of unknown items, or -1 when the group could
// not be built, and names each item as it turns unknown
static PLI_INT32 count_call(PLI_BYTE8 *unused) {
  vpiHandle call = vpi_handle(vpiSysTfCall, NULL);
  vpiHandle arguments = vpi_iterate(vpiArgument, call);
  int number = group_argument(arguments);
  struct group *group = &groups[number];
  s_vpi_value value;
  int unknown = 0;
  (void)unused;
  vpi_free_object(arguments);
  for (int i = 0; i < group->count; i++) {
    struct item *item = &group->items[i];
    int now = unknown_item(item);
    if (now && !item->unknown && !group->quiet && group->reported < report_limit) {
      s_vpi_time time;
      double ticks;
      time.type = vpiSimTime;
      vpi_get_time(NULL, &time);
      ticks = (double)time.high * 4294967296.0 + (double)time.low;
      vpi_printf("unknown: %s%s at %.3f ns\n", item->name,
                 item->kind == VALUE ? "" : " (memory inputs)",
                 ticks * pow(10.0, vpi_get(vpiTimePrecision, NULL) + 9));
      group->reported++;
    }
    item->unknown = now;
    unknown += now;
  }
  value.format = vpiIntVal;
  value.value.integer = group->failed || group->count == 0 ? -1 : unknown;
  vpi_put_value(call, &value, NULL, vpiNoDelay);
  return 0;
}

// $unknown_size(group) gives the number of items
static PLI_INT32 size_call(PLI_BYTE8 *unused) {
  vpiHandle call = vpi_handle(vpiSysTfCall, NULL);
  vpiHandle arguments = vpi_iterate(vpiArgument, call);
  int number = group_argument(arguments);
  s_vpi_value value;
  (void)unused;
  vpi_free_object(arguments);
  value.format = vpiIntVal;
  value.value.integer = groups[number].count;
  vpi_put_value(call, &value, NULL, vpiNoDelay);
  return 0;
}

static void randomize(vpiHandle handle, unsigned int *seed) {
  s_vpi_value value;
  s_vpi_vecval words[64];
  int size = vpi_get(vpiSize, handle);
  int count = (size + 31) / 32;
  if (count > 64)
    return;
  for (int i = 0; i < count; i++) {
    words[i].aval = (unsigned int)rand_r(seed) ^ ((unsigned int)rand_r(seed) << 16);
    words[i].bval = 0;
  }
  value.format = vpiVectorVal;
  value.value.vector = words;
  vpi_put_value(handle, &value, NULL, vpiNoDelay);
}

// Macro contents and read registers power up as random values, as in silicon.
static void randomize_memories(vpiHandle scope, unsigned int *seed) {
  vpiHandle iterator;
  vpiHandle handle;
  char definition[1024];
  snprintf(definition, sizeof definition, "%s", vpi_get_str(vpiDefName, scope) ? vpi_get_str(vpiDefName, scope) : "");
  if (strcmp(definition, "fakeram7_256x34") == 0 || strcmp(definition, "fakeregfile_128x64") == 0) {
    iterator = vpi_iterate(vpiReg, scope);
    while (iterator && (handle = vpi_scan(iterator)))
      randomize(handle, seed);
    iterator = vpi_iterate(vpiMemory, scope);
    while (iterator && (handle = vpi_scan(iterator))) {
      vpiHandle words = vpi_iterate(vpiMemoryWord, handle);
      vpiHandle word;
      while (words && (word = vpi_scan(words)))
        randomize(word, seed);
    }
    return;
  }
  if (strstr(definition, "_ASAP7_75t_"))
    return;
  iterator = vpi_iterate(vpiInternalScope, scope);
  while (iterator && (handle = vpi_scan(iterator)))
    if (vpi_get(vpiType, handle) == vpiModule || vpi_get(vpiType, handle) == vpiGenScope)
      randomize_memories(handle, seed);
}

// $unknown_randomize_memories(scope, seed)
static PLI_INT32 randomize_call(PLI_BYTE8 *unused) {
  vpiHandle arguments = vpi_iterate(vpiArgument, vpi_handle(vpiSysTfCall, NULL));
  char *path = string_argument(arguments);
  unsigned int seed = (unsigned int)integer_argument(arguments);
  vpiHandle scope = vpi_handle_by_name(path, NULL);
  (void)unused;
  if (scope)
    randomize_memories(scope, &seed);
  else
    vpi_printf("unknown_scan: no scope %s\n", path);
  return 0;
}

// $unknown_quiet(group, quiet): while quiet, no item of the group is named
static PLI_INT32 quiet_call(PLI_BYTE8 *unused) {
  vpiHandle arguments = vpi_iterate(vpiArgument, vpi_handle(vpiSysTfCall, NULL));
  int number = group_argument(arguments);
  int quiet = integer_argument(arguments);
  (void)unused;
  vpi_free_object(arguments);
  groups[number].quiet = quiet;
  return 0;
}

static PLI_INT32 integer_size(PLI_BYTE8 *unused) {
  (void)unused;
  return 32;
}

static void register_task(const char *name, PLI_INT32 (*call)(PLI_BYTE8 *)) {
  s_vpi_systf_data data;
  memset(&data, 0, sizeof data);
  data.type = vpiSysTask;
  data.tfname = (PLI_BYTE8 *)name;
  data.calltf = call;
  vpi_register_systf(&data);
}

static void register_function(const char *name, PLI_INT32 (*call)(PLI_BYTE8 *)) {
  s_vpi_systf_data data;
  memset(&data, 0, sizeof data);
  data.type = vpiSysFunc;
  data.sysfunctype = vpiIntFunc;
  data.tfname = (PLI_BYTE8 *)name;
  data.calltf = call;
  data.sizetf = integer_size;
  vpi_register_systf(&data);
}

// +unknown_report=N names up to N items a group
static void read_options(void) {
  s_vpi_vlog_info info;
  if (!vpi_get_vlog_info(&info))
    return;
  for (int i = 0; i < info.argc; i++)
    if (strncmp(info.argv[i], "+unknown_report=", 16) == 0)
      report_limit = atoi(info.argv[i] + 16);
}

static void register_all(void) {
  read_options();
  register_task("$unknown_scope", scope_call);
  register_task("$unknown_names", names_call);
  register_task("$unknown_randomize_memories", randomize_call);
  register_task("$unknown_quiet", quiet_call);
  register_function("$unknown_count", count_call);
  register_function("$unknown_size", size_call);
}

void (*vlog_startup_routines[])(void) = {register_all, 0};
